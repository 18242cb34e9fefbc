# RELEASE 1.0 AND 1.1 LAYOUTS
# Release 1.1 is an ECO on the routed layout of release 1.0, which is rebuilt
# from its commit in a folder of its own. Release 1.2 is a new layout of the
# same RTL, and sign-off holds its outline and pins to the 1.1 layout.
BASE_COMMIT  := ecbb974ddbce5f200b2d442c60070add335a19e2
BASE_DIR     := build/base
BASE_RESULTS := $(BASE_DIR)/build/flow/results/asap7/midleton_me/base
BASE_REPORTS := $(BASE_DIR)/build/flow/reports/asap7/midleton_me/base
BASE_SYNTH   := $(BASE_DIR)/build/synth/midleton_me.v

$(BASE_DIR)/commit.txt:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)/build
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	echo $(BASE_COMMIT) > $@

$(BASE_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/2_floorplan.def $(BASE_REPORTS)/scan_chains.txt $(BASE_SYNTH) &: $(BASE_DIR)/commit.txt
	@echo "release 1.0 layout from $(BASE_COMMIT), log in $(BASE_DIR)/build.log"
	$(MAKE) -C $(BASE_DIR) --no-print-directory floorplan final > $(BASE_DIR)/build.log 2>&1 \
	  || { tail -20 $(BASE_DIR)/build.log; exit 1; }

base: $(BASE_RESULTS)/6_final.def

# CHANGED CONES
# The equivalence of the two syntheses names the pins whose logic differs,
# and the patch copies their cones from the new synthesis, at the base grade
# as release 1.1 had it.
ECO_DIR     := build/eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/midleton_me/eco
ECO_REPORTS := $(FLOW_WORK)/reports/asap7/midleton_me/eco
ECO_LOGS    := $(FLOW_WORK)/logs/asap7/midleton_me/eco

$(ECO_DIR)/points.txt: $(BASE_SYNTH) $(SYNTH_1_1_NETLIST)
	@mkdir -p $(ECO_DIR)
	$(ECO_DIFF_CMD) $(BASE_SYNTH) $(SYNTH_1_1_NETLIST) $(ECO_DIR)/diff $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/points.txt $(SYNTH_1_1_NETLIST) $(call stamp,scripts/eco_patch.py)
	$(PYTHON) scripts/eco_patch.py $(SYNTH_1_1_NETLIST) $(ECO_DIR)/points.txt --out $@

# ECO
# The start database is copied into the ECO's own results; the patched and
# rerouted database then goes through the flow's fill, report and GDS steps.
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco

$(ECO_RESULTS)/5_route.odb: $(BASE_RESULTS)/6_final.odb $(ECO_DIR)/patch.tcl $(call stamp,$(FLOW_SCRIPTS)/eco.tcl)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/5_0_eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_0_eco_start.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_eco \
	  ECO_PATCH=$(abspath $(ECO_DIR)/patch.tcl) ECO_REPORT=$(abspath $(ECO_DIR)/eco_report.txt) > /dev/null
	@grep -E '^(added|removed|rewired|placed|nets|cells)' $(ECO_DIR)/eco_report.txt | grep -v 'for eco_' ; \
	  test -s $@ || { tail -20 $(ECO_LOGS)/5_eco.log; exit 1; }

$(ECO_LOGS)/6_report.log: $(ECO_RESULTS)/5_route.odb $(call stamp,$(FINAL_HOOKS))
	$(ORFS_ECO) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.def: $(ECO_LOGS)/6_report.log
	ODB_FILE=$(ECO_RESULTS)/6_final.odb DEF_FILE=$@ $(PNR_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ORFS_ECO) do-gds

eco: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds

.PHONY: base eco

# The list must fail where the two syntheses are the same.
eco-points-demo: $(SYNTH_NETLIST)
	@mkdir -p $(ECO_DIR)
	$(ECO_DIFF_CMD) $(SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_DIR)/demo $(ECO_DIR)/demo_points.txt \
	  > $(ECO_DIR)/demo.log 2>&1; status=$$?; cat $(ECO_DIR)/demo.log; \
	  if [ $$status -ne 1 ] || ! grep -q 'nothing to patch' $(ECO_DIR)/demo.log; then \
	    echo "eco-points-demo: two equal syntheses gave a list of points"; exit 1; fi; \
	  echo "eco-points-demo: two equal syntheses gave no points, as expected"

.PHONY: eco-points-demo
