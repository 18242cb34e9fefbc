Release 1.3
===========

Run 91 is the release run of commit 4ebcfca. We cloned that commit into an
empty folder, with an empty build folder beside it, and ran in one go:

::

    make signoff SIGNOFF_ARGS=--release
    make handoff
    make lef-check lef-check-demo
    make view-check
    make view-check-demo
    make -j4 hold-report
    make setup-classes
    make doc/images/midleton_me_routed.png

``make signoff`` rebuilds the 1.1 layout (``make base`` from commit ecbb974,
then ``make eco`` from a base-grade synthesis of the current RTL), which the
frozen check, the macro check and the LEF check compare against, builds the
1.3 layout, runs the own scripts, and then the sign-off command once for each
speed grade: ``signoff/midleton_me_fast.toml``, then
``signoff/midleton_me.toml``. With ``SIGNOFF_ARGS=--release`` both runs
apply the release bars, so this one call stands for the whole sign-off and
the release run of each grade. It started at 08:18 and the last step
ended at 09:26 UTC, 67.6 minutes in all, on the machine's fixed thread
count (8 for synthesis, the flow and the simulator).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff SIGNOFF_ARGS=--release`` (1.1 layout rebuilt, 1.3 layout to GDS, own scripts, sign-off of the fast grade, then of the base grade)
     - SIGNOFF PASS for ``midleton_me-fast``, 30 passed; SIGNOFF PASS for ``midleton_me``, 30 passed; release bars
     - 64.6 min
   * - ``make handoff`` (both grades, five sessions)
     - every view written
     - 75 s
   * - ``make lef-check lef-check-demo``
     - the LEF equals 1.1's; the demo failed as it must
     - under 1 min
   * - ``make view-check``, ``make view-check-demo``
     - VIEW CHECK PASS for all five views; each demo failed as it must
     - 20 s
   * - ``make hold-report``, ``make setup-classes``, the picture
     - 1,371 hold buffers classed, as the flow reports
     - under 3 min

Both sign-off runs left nothing open. Antenna, rebuilt, levels and faults had
nothing to judge. ``frozen`` judged the pins, pin order and outline against
the rebuilt 1.1 layout, with 0 changes in each run. ``goals`` judged, for the
fast grade, the core period (0.75 ns, at most 0.75), hold at FF +7.1 ps in
func (at least 6) and in shift (at least 2.4), throughput and die area; for
the base grade the same but the period. ``record`` compared 16 figures of
each grade with ``runs/signoff.csv``. The summary of each run::

    fast grade (signoff/midleton_me_fast.toml)
    PASS  slack        36 of 36 items passed, 288 s
    PASS  frozen       3 of 3 items passed, 381 s
    PASS  power        5 of 5 items passed, 1031 s
    PASS  ir           2 of 2 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1486 s
    PASS  mutants      2 of 2 items passed, 1531 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS midleton_me-fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

    base grade (signoff/midleton_me.toml)
    PASS  slack        36 of 36 items passed, 242 s
    PASS  frozen       3 of 3 items passed, 318 s
    PASS  power        5 of 5 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1159 s
    PASS  drc          3 of 3 items passed, 1401 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS midleton_me: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own script of ``make signoff`` passed: the x-check and its failing
demo, the scan shift of all 16 reordered chains (7,586 flops), the floorplan
check (47.5% utilization at the floorplan), the macro check against 1.1 (13
banks) and its failing demo, the instance count (47,030, 98.0% of the planned
48,000), the cell list (0 of 47,030 off the list) and the SLVT share
(11.06%). The 1.1 layout that the run rebuilt has a DEF byte for byte equal
to that of release 1.1's own run (run 33), and the 1.3 layout's DEF equals
run 90's byte for byte. A CI run of ``.ci/run`` on a clean clone of 4ebcfca
with an empty home, beside the release run, passed in 1,854 s.

Run 90 (``make signoff SIGNOFF_ARGS=--record`` on the same content in
another build folder) wrote ``runs/signoff.csv``. Its fast-grade run failed
power and IR drop: the workload ran the bench at its default 937 ps, and
sign-off asks for the grade's period. The fast configuration now gives the
workload ``+period_ns=0.75`` (a93b820), and power and IR drop were run again
with ``--only power,ir --record``; they passed. Its base-grade run passed
whole. Run 91's figures equal run 90's.

Before and after
----------------

Release 1.2 is run 72, at the base grade. Release 1.3 is run 91, one layout
signed off at both grades; figures that do not depend on the grade are given
once. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3, fast grade
     - Release 1.3, base grade
   * - core period
     - 937 ps
     - 750 ps
     - 937 ps
   * - setup, func, SS / TT / FF
     - +108.4 / +199.1 / +244.9
     - +1.3 / +67.5 / +100.2
     - +188.3 / +254.5 / +287.2
   * - setup, shift, SS / TT / FF
     - +4,894 / +5,149 / +5,277
     - +5,095 / +5,299 / +5,412
     - the same
   * - hold, func, SS / TT / FF
     - +26.3 / +18.7 / +9.7
     - +22.7 / +15.7 / +7.1
     - the same
   * - hold, shift, SS / TT / FF
     - +26.3 / +18.7 / +9.7
     - +22.7 / +15.7 / +7.1
     - the same
   * - hold buffers: input ports
     - 719
     - 749
     - one layout
   * - hold buffers: same domain
     - 2
     - 7
     - one layout
   * - hold buffers: crossings
     - 86
     - 131
     - one layout
   * - hold buffers: scan hops
     - 424
     - 484
     - one layout
   * - hold buffers, all
     - 1,231
     - 1,371
     - one layout
   * - placed cells, cell area
     - 46,497, 7,475.0 um2
     - 47,030, 7,580.6 um2
     - one layout
   * - SLVT share
     - 6.37%
     - 11.06%
     - one layout
   * - power at SS, SRAMs, leakage
     - 82.8, 65.2, 2.01 mW (SRAMs charged 2.0 and 1.2 mW)
     - 104.8, 81.2, 2.20 mW (SRAMs charged 2.5 and 1.5 mW)
     - 90.6, 71.6, 2.20 mW (SRAMs charged 2.5 and 1.5 mW)
   * - static IR drop at SS, VDD and VSS
     - 1.46%, 1.44%
     - 1.81%, 1.79%
     - 1.60%, 1.58%
   * - clock skew, port skew
     - 44.9, 36.2 (port limit 46.9)
     - 50.9, 31.1 (port limit 37.5)
     - 50.9, 31.1 (port limit 46.9)
   * - wire length
     - 441.6 mm
     - 443.4 mm
     - one layout
   * - DRC stock-rule markers
     - 35,983
     - 35,641
     - one layout

Hand-off views
--------------

``make handoff`` wrote the views of both grades from the 1.3 layout, each
grade's functional models in ``fast/`` and ``base/``, each corner in a
session of its own, and the shift views beside them. The abstract LEF equals
release 1.1's byte for byte (``make lef-check``), and the check failed as it
must on a copy with one pin moved (``make lef-check-demo``). ``make
view-check`` read each Liberty view back as one cell against flat timing of
the same layout:

::

    VIEW CHECK PASS fast_func_slow: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS fast_func_fast: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS base_func_slow: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS base_func_fast: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS shift_slow: 0 faults, 684 ports, 0 not judged

The largest difference between a view and flat timing was 0.84 ps
(``ahb_hrdata[18]``, slow). The three resets are not judged, since the views
leave out their exceptions. The worst ports of each model are in the
integration notes.

Hold report
-----------

``make hold-report`` classed the hold buffers, as the flow reports them:

::

    class        chains  buffers  endpoints  FF worst  FF median  SS worst  SS median
    input_port      339      749        337      11.1       20.8      43.0       86.1
    same_domain       7        7          7      22.1       23.3      70.8       73.4
    crossing        111      131        111      12.2       37.2      53.6      108.6
    scan_path       482      484        482      11.3       23.8      39.9       72.2
    all             939     1371        937      11.1       23.4      39.9       73.3

1,171 buffers are needed at the 11 ps margin in the flow's view and 440 at
0 ps in the two modes; 430 of those 440 follow input ports, whose minimum
delay of 0 is the specification's budget. Against release 1.2 the input
ports went from 719 to 749 buffers, the crossings from 86 to 131 and the
scan hops from 424 to 484.

Setup classes
-------------

``make setup-classes`` on the release build, at the fast grade:

::

    final (6_final.odb, the flow's extraction, fast grade)
    300 worst endpoints of 1144, slack from 5.2 to 69.8 ps
    class                                     count  worst ps  depth  cell %  wire % clock ps
    port in                                      55       5.2      8      82      18        -
    port out                                     64      25.1      3      89      11        -
    lanes                                        39      35.1     14      99       1     26.5
    aligner                                     133      42.1     14      97       3     32.4
    candidates                                    8      48.1     21      99       1     25.4

Sign-off's extraction reads the worst port path 3.9 ps lower (+1.3 ps). The
placement, global-route and final tables of the run are in
``runs/24_fast_grade.rst`` (run 88 is the same layout).
