# SCAN SHIFT
# SCAN_NETLIST may name any layout netlist stitched as SCAN_CHAINS reports,
# such as 6_final.v.
SCAN_DIR     := build/scan
SCAN_NETLIST ?= $(FLOW_RESULTS)/3_place.v
SCAN_CHAINS  ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_BENCH   := tb/scan_shift_tb.sv
SCAN_SCRIPT  := scripts/scan_shift.py
SCAN_CASES   := $(sort $(wildcard tests/cases/scan_*.txt))
SCAN_PASS    := scan_shift: 16 passed, 0 failed

# $(call scan_bench,NETLIST,DIR) writes the bench files, and $(call scan_run,DIR)
# runs them with the log in DIR/run.log.
scan_bench = $(PYTHON) $(SCAN_SCRIPT) bench --netlist $(1) --chains $(SCAN_CHAINS) --bench $(SCAN_BENCH) --out $(2)
scan_run = $(call SIM_GATE,$(1)/files.f,scan_shift_tb) > $(1)/run.log 2>&1

.PHONY: scan-shift scan-shift-demo

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(SCAN_SCRIPT)
	$(if $(SIM_GATE),,$(error SIM_GATE, the gate-level simulation command, is not defined))
	rm -rf $(SCAN_DIR)/shift
	$(call scan_bench,$(SCAN_NETLIST),$(SCAN_DIR)/shift)
	@echo "shift run of $(SCAN_NETLIST), log in $(SCAN_DIR)/shift/run.log"
	@$(call scan_run,$(SCAN_DIR)/shift); status=$$?; \
	  grep -E '^(chain [0-9]+ |scan_shift: )' $(SCAN_DIR)/shift/run.log; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(SCAN_PASS)' $(SCAN_DIR)/shift/run.log; then \
	    tail -5 $(SCAN_DIR)/shift/run.log; echo "scan-shift: FAIL (exit status $$status)"; exit 1; fi

# Each case breaks a copy of the netlist, and its run must fail with the lines
# that the case expects.
scan-shift-demo: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(SCAN_SCRIPT) $(SCAN_CASES)
	$(if $(SIM_GATE),,$(error SIM_GATE, the gate-level simulation command, is not defined))
	$(if $(SCAN_CASES),,$(error no scan cases in tests/cases))
	rm -rf $(SCAN_DIR)/demo
	@for case in $(SCAN_CASES); do \
	  dir=$(SCAN_DIR)/demo/$$(basename $$case .txt); \
	  $(PYTHON) $(SCAN_SCRIPT) inject --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --case $$case \
	    --out $$dir/netlist.v || exit 1; \
	  $(call scan_bench,$$dir/netlist.v,$$dir) || exit 1; \
	  $(call scan_run,$$dir); status=$$?; \
	  grep -E '^(chain [0-9]+ .*FAIL|scan_shift: [0-9]+ passed)' $$dir/run.log; \
	  $(PYTHON) $(SCAN_SCRIPT) expect --case $$case --log $$dir/run.log --status $$status || exit 1; \
	done
	@echo "scan-shift-demo: every broken netlist failed as expected"
