Whole sign-off with the review cases and the new grid
=====================================================

Two whole runs of ``make signoff SIGNOFF_ARGS=--record`` followed the RTL
changes of ``06_review_cases.rst`` and the grid of ``07_ir_drop.rst``. Each
rebuilds the layout where its inputs changed, runs the project's own scripts
and then ``signoff run signoff/midleton_me.toml``.

Run 11: hold in shift mode
--------------------------

Run 11 (the layout of commit 6049ae5) passed 26 checks, the static IR drop
among them (1.98% on VDD, 1.34% on VSS), and failed ``slack``:

::

    fail hold/shift/TT: -0.001825 ns (at least 0), u_luma_fifo.wr_holding$_SDFF_PP1_/QN to u_luma_fifo.u_wr_holding_sync.stage1$_DFF_P_/D; 1 of 16956 endpoints miss
    fail hold/shift/FF: -0.012419 ns (at least 0), u_luma_fifo.wr_holding$_SDFF_PP1_/QN to u_luma_fifo.u_wr_holding_sync.stage1$_DFF_P_/D; 4 of 16956 endpoints miss, by 0.02543 ns in all

The four endpoints at FF were the new ``wr_holding`` notice and three bits of
the FIFO write pointer, each into the first stage of its synchronizer, at
-12.4 to -2.3 ps. In shift mode the three clocks run in phase, so every
crossing is timed for hold. The flow had read the functional constraints, in
which each crossing carries ``set_false_path -hold``, so it never saw these
paths, and they had passed before only because their wires happened to be
long enough. The worst other shift-mode hold paths were all crossings too,
within 3 ps of zero.

The functional constraints now leave the crossings' hold exceptions out when
the flow reads them (``scan_en_free``), so that the flow's hold repair covers
them as shift mode needs. Sign-off reads the file as before. Run 12 then
passed ``--only slack,electrical,clocks``, and run 13 is the whole run.

Run 13
------

Run 13 (commit fe19ca2) ended ``SIGNOFF OPEN`` in 21 minutes: 27 checks
passed, and only the two ``sdc`` items of ``signoff/pending`` failed.

::

    PASS  slack        36 of 36 items passed, 254 s
    PASS  crossings    13 of 13 items passed, 186 s
    OPEN  sdc          20 of 22 items passed, 831 s
    PASS  gatesim      24 of 24 items passed, 877 s
    PASS  ir           2 of 2 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1244 s
    SIGNOFF OPEN midleton_me (not signed off): 27 passed; open: sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 13
   * - setup slack, SS
     - +47.1 ps
     - +23.9 ps (``ref_rd_valid`` to its buffer's ready register)
   * - hold slack, FF
     - +7.5 ps
     - +6.0 ps
   * - clock skew, latency, slew
     - 39, 246, 29 ps
     - 43, 241, 26 ps
   * - port skew, core clock
     - not kept
     - 31.9 ps (at most 46.9)
   * - placed cells, utilization
     - 48,426
     - 50,197, 49.1%
   * - hold buffers (flow)
     - 3,173
     - 4,305
   * - power on the workload
     - 87.3 mW
     - 87.5 mW
   * - static IR drop
     - 5.49% VDD, 3.16% VSS
     - 1.98% VDD, 1.34% VSS
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - mutants
     - 30 of 30, 17 of 20 control
     - 30 of 30, 18 of 20 control

The own scripts in the same run: the X check passed (and its demo failed as
it must), the scan shift passed on all 16 chains of the final netlist, the
floorplan check passed, and the final DEF has 50,197 placed instances (104.6%
of 48,000), none off the list, 1.93% of them SLVT.

``runs/signoff.csv`` holds this run's main figures for the record check.

Open and not checked
--------------------

- ``sdc``: the scan ports in functional mode have no budget in the locked
  limits, while sign-off wants a delay on every port in every mode.
- Repairing the crossings' hold in the flow added 456 hold buffers
  (3,849 to 4,305), with the flow's 10 ps margin applied to paths that sign-off
  passed. Setup at the flow fell from +36.4 to +26.1 ps, and the worst
  sign-off path is now a plane-read port path.
- The M8.S.6 and M8.S.8 markers that the DRC deck reports without judging
  them, beside the thin M8 straps, were not reviewed one by one. DRC ran on
  116 of the die's 580 windows.
- The two mutants of ``mme_field_store`` that survive only delay the field
  prefetch, which the specification does not bound at the pins.
