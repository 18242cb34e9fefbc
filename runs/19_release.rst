Release 1.1
===========

Run 33 is the release run of commit a65b789. We cloned that commit into an
empty folder, with an empty build folder beside it, and ran in one go:

::

    make signoff
    signoff run signoff/midleton_me.toml --release
    make handoff
    make view-check
    make -j4 hold-report
    make doc/images/midleton_me_routed.png

``make signoff`` now starts by rebuilding the release 1.0 layout from commit
ecbb974 (``make base``) and applying the ECO (``make eco``, ``18_eco.rst``)
before the own scripts and the sign-off command. It started at 22:08 and
ended at 22:57 UTC, 49.2 minutes in all, on the machine's fixed thread
count (8 for synthesis, the flow and the simulator).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff`` (1.0 layout, ECO to GDS, own scripts, sign-off)
     - SIGNOFF PASS, 30 passed
     - 26.0 min
   * - ``signoff run ... --release`` on the same build
     - SIGNOFF PASS, 30 passed, release bars
     - 21.6 min
   * - ``make handoff``
     - every view written
     - 41 s
   * - ``make view-check``
     - VIEW CHECK PASS for all three views
     - 17 s
   * - ``make hold-report``
     - 3,367 hold buffers classed, as the flow reports
     - 23 s

Both sign-off runs left nothing open. Antenna, rebuilt, levels and faults had
nothing to judge; ``frozen`` now judges the layout against the 1.0 layout
and passes. The release run's summary::

    PASS  bench        17 of 17 items passed, 200 s
    PASS  slack        36 of 36 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  frozen       6 of 6 items passed, 272 s
    PASS  coverage     3 of 3 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 459 s
    PASS  sdc          22 of 22 items passed, 771 s
    PASS  ir           2 of 2 items passed, 1031 s
    PASS  gatesim      24 of 24 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 1266 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS midleton_me: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script of ``make signoff`` passed on the patched layout: the
x-check and its failing demo, the scan shift of all 16 chains (7,586 flops),
the floorplan check (the 1.0 floorplan with the ECO's placement), the
instance count (48,689, 101.4% of the planned 48,000), the cell list (0 of
48,689 off the list) and the SLVT share (5.32%).

Run 32, the first try at this release from a clean clone of 3ca935b, stopped
after 4 minutes at the ECO points: the equivalence tool's full search left
17,311 points undecided in its diagnosis, which it had decided in runs 29 and
31. The points are now listed by one sweep that decides every point
(d41b45c), and the list did not change.

Figures
-------

Every sign-off figure of run 33 equals run 31's, which built commit e9e0c9a
from another empty folder. Only the simulator's time differs. Against
release 1.0 (run 26):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26 (1.0)
     - Run 33 (1.1)
   * - setup slack, SS, functional
     - +100.1 ps
     - +100.1 ps
   * - hold slack, FF, functional
     - +9.1 ps
     - +9.1 ps
   * - hold slack, FF, shift
     - +2.7 ps
     - +2.4 ps (``fabric_rst_n`` into its synchronizer)
   * - clock skew, port skew
     - 35.7 ps, 26.1 ps
     - 35.7 ps, 26.1 ps
   * - placed cells, of them hold buffers
     - 48,686, 3,367
     - 48,689, 3,367
   * - cells added, removed, resized, moved
     - n/a
     - 94, 91, 0, 0
   * - nets rerouted
     - n/a
     - 301
   * - synthesized cells
     - 41,258
     - 41,754
   * - cell area, utilization
     - 7,702.5 um2, 48.9%
     - 7,698.7 um2, 48.9%
   * - wire length
     - 448,880 um
     - 448,998 um
   * - power at TT, of it in the SRAMs, leakage
     - 87.3 mW, 65.3 mW, 1.7 mW
     - 87.3 mW, 65.3 mW, 1.7 mW
   * - static IR drop
     - 1.98% VDD, 1.19% VSS
     - 1.98% VDD, 1.19% VSS
   * - Vt share
     - RVT 88.41%, LVT 6.27%, SLVT 5.32%
     - RVT 88.41%, LVT 6.27%, SLVT 5.32%
   * - DRC
     - 0 violations in 116 windows, 36,102 stock-rule markers
     - 0 violations in 116 windows, 36,110 stock-rule markers
   * - coverage, mutants
     - 100% and 100%, 30 of 30 and 19 of 20
     - 100% and 100%, 30 of 30 and 19 of 20

The synthesized count is that of the 1.1 synthesis, which serves the
equivalence check and the ECO's cones; the layout keeps the 1.0 netlist
outside the patched cones.

Hand-off views and their check
------------------------------

``make handoff`` wrote the views from the patched layout: the routed
database, GDS, abstract LEF, the functional Liberty at SS and FF and the shift
Liberty at SS, each in a session with one corner loaded, the netlist, the
SPEF, the SDC of both modes, the approved list with its off-list report (0 of
48,689) and the Vt report. The LEF and both SDC files are the same as 1.0's.
``make view-check`` then read each Liberty view back as one cell and compared
it with flat timing of the same layout (*Hand-off timing views against flat
timing*)::

    VIEW CHECK PASS func_slow: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS func_fast: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS shift_slow: 0 faults, 684 ports, 0 not judged

The largest difference at a judged port was 1.12 ps (``ahb_hrdata[11]``,
output arrival, slow), against 1.11 ps in 1.0. The figures of
``doc/integration.rst`` that moved are the fabric clock's reference arrival
(+0.1 ps), the router's reconvergence credit on the AHB-Lite outputs at SS
(32.0 to 36.6 ps), the worst input hold of the slow model (27.1 to 27.0 ps),
the sign-off hold of ``ahb_hwdata[27]`` (9.6 to 9.2 ps) and the shift-mode
hold inside the block (2.7 to 2.4 ps). ``make hold-report`` classed the same
3,367 hold buffers in 2,818 chains as the flow reports.

Open and estimated
------------------

- DRC ran on the default draw of 116 of 580 windows, as in 1.0, and the
  stock-rule markers are reported, not judged.
- The SRAM views are typical only, so the timing and power figures through
  the SRAMs are estimates.
- Survivor 101 of the control draw stays, as in 1.0. The other mutant draws
  were not run on 1.1.
- The first ``STATUS`` copy after a fabric reset shows the core's state from
  the start of the reset (review finding 18), as the interface now says.
- The LEF, GDS and netlist of the hand-off were copied from the run and not
  checked again beyond sign-off's own reading of the GDS.
