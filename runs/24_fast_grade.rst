Fast grade: the block at a 750 ps core clock
============================================

Release 1.3 adds a fast speed grade of the unchanged 1.1 RTL: ``core_clk``
at 750 ps (1.333 GHz), ``vid_clk`` at 3,000 ps, ``fabric_clk`` at 2,500 ps,
with the base grade's absolute uncertainties, derates and port budgets
(specification, "Speed grades"). The layout is built to the fast grade and
both grades are signed off on it. This record gives the measurement before
any fix, the classes of paths that it found, the fixes and what each run
showed, and the margin derivation. Every run is ``make global-route`` or
``make final`` at 8 threads, each in a build folder of its own; runs 75 to
88 were made in worktrees of the commit before the fixes with the changed
files copied in, and every figure below is from the run's own logs and
reports. Slack is in ps, setup at SS and hold at FF, from the flow unless a
line says sign-off.

Measurement (run 74)
--------------------

Run 74 is the release 1.2 flow and RTL with the fast grade's constraints:
synthesis and every stage at ``SPEED_GRADE=fast``, the setup margin at 0
(the 1.2 flow's 100 ps is for the base grade), everything else as 1.2. It
was routed, and sign-off's ``slack``, ``clocks``, ``electrical`` and ``sdc``
checks were run on it with the fast configuration (``--only``). Synthesis
at 750 ps reported the clock missed by 129 ps by its own estimate, on the
synchronized reset's fan-out to ``plane_wr_valid``; it is not a sign-off
figure.

``make setup-classes`` (``flow/setup_paths.tcl``, ``scripts/setup_classes.py``)
takes the 300 worst setup endpoints of a stage in functional mode at SS and
classes each by where it starts and ends. "Depth" is the median number of
cells on the data path with the launching register; "cell" and "wire" are
the shares of the data path's delay; "clock" is the median of the launch
clock's latency less the capture clock's less the common path's credit
(empty for port paths, whose delays count from the registers' mean
arrival). The classes that the brief names and that do not appear below
(crossings, the running minimum) have no endpoint among the 300 worst at
any stage.

At placement (ideal clocks, before timing repair)::

    300 worst endpoints of 1144, slack from -113.9 to 45.3 ps
    class          count  worst ps  depth  cell %  wire %  clock ps
    candidates        26    -113.9     20      99       1       0.0
    port in           31    -107.8      9      86      14         -
    port out          22     -17.6      3      83      17         -
    lanes             47      -3.7     14      99       1       0.0
    SRAM read         27       6.0     13      89      11       0.0
    aligner           99      18.0     16      96       4       0.0
    min tree          37      25.6     18      99       1       0.0
    reset              2      27.5     10      91       9       0.0
    SRAM input         7      33.8     12      82      18       0.0

At global route before its repair, and after it::

    before repair: 300 worst endpoints, slack from -121.7 to 22.1 ps
    lanes            122    -121.7     15      99       1      23.9
    min tree         100     -67.9     17      99       1      19.8
    port in           22     -62.4      8      91       9         -
    candidates        19     -47.8     19      99       1      35.6
    aligner           29     -32.0     16      98       2      30.2
    port out           3     -14.6      6      90      10         -

    after repair: 300 worst endpoints, slack from -23.6 to 49.4 ps
    port in           27     -23.6      7      88      12         -
    lanes             72       2.2     14      99       1      23.7
    port out          44      12.2      3      91       9         -
    SRAM input         4      12.8     13      95       5      48.9
    SRAM read         33      24.5     12      98       2      68.7
    candidates        10      27.2     18      99       1      39.5
    aligner           87      29.4     15      98       2      29.7
    min tree          19      37.6     17     100       0      20.0

On the routed layout with sign-off's extraction (the same script on
sign-off's SPEF)::

    300 worst endpoints of 6252, slack from -21.4 to 61.9 ps
    port in           31     -21.4      6      87      13         -
    lanes             71      13.1     14      99       1      25.4
    port out          39      21.5      3      89      11         -
    SRAM input         3      23.6     15      94       6      67.4
    SRAM read         28      37.0     12      97       3      63.6
    aligner           85      42.1     15      98       2      27.1
    candidates         9      43.6     18      99       1      33.3
    min tree          33      44.5     17     100       0      21.6

Sign-off on run 74 failed two checks::

    fail setup/func/SS: -0.021446 ns (at least 0), vec_out_ready to u_core.u_vector_output.u_gate_out.u_icg/ENA; 4 of 16956 endpoints miss
    fail port_skew/func/SS/core_clk: 0.04222 ns (at most 0.0375), u_core.u_ref_buffer.entry0[130]$_SDFF_PP0_/CLK at 0.2868, mean 0.2446; 12 of 830 port registers over

What the record shows:

- Every internal class closes in the layout: the candidate loop, the lanes,
  the minimum tree, the aligner and the SRAM reads were repaired from up to
  122 ps short to +13 ps or more at sign-off, with cells 87 to 100% of the
  path and the clock's part 20 to 68 ps. No class of internal paths fails to
  close, so the RTL stays frozen.
- The binding class is input ports into clock-gate enables. On the failing
  path the port arrives at 734 ps (470 ps after the mean arrival of 264 ps),
  the gate's clock is at 149 ps, 115 ps ahead of that mean, because the tree
  drives the gate's 70 registers through a subtree of their own, and the
  gate (``ICGx8DC``) needs 85 ps of enable setup. The port's logic took 72 ps.
- Port skew fails on the reference buffer's registers: their two gates'
  branches arrived 42 to 45 ps after the mean.

Cause of the port skew, and of release 1.2's rise
-------------------------------------------------

The banks' clock pins are fed after the tree from tree nets near each bank
(``flow/post_cts.tcl``). Each tap adds a buffer's input and the wire to the
bank to a tree net that also clocks registers and gates, which then arrive
later than the tree builder left them. Walking up from each gate's clock pin
to the root (flow databases):

- run 74: the reference buffer's gate sits below nets that carry 6, 1 and 1
  bank taps (8 of the 13 banks); its registers arrived 44.5 ps after the mean
  at global route.
- release 1.2 (run 72): the plane writer's gate sits below nets with 4 and 3
  taps; its registers arrived 30.6 ps after the mean (1.1: 4 taps, 19.2 ps).
  That is release 1.2's port register at 0.2818 ns against a mean of 0.2456
  ns, the rise of port skew from 26.1 to 36.2 ps, and the spread of arrivals
  at the core registers from 32.6 to 42.4 ps (flow extraction), which is most
  of the rise of clock skew from 35.7 to 44.9 ps.

Fixes and runs
--------------

Attempt 1, the clock tree and the gates' cells (runs 75 to 86). Figures at
global route unless the line says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the run before
     - Result
   * - 75
     - bank tap buffer placed beside the tree net's driver, so that its wire
       loads its own net
     - spread of core register arrivals 66.6 to 39.0 ps; reference buffer's
       gates +44.5 to +19.3 ps; WNS -21.9
   * - 76
     - run 75 with the gates' DC forms on the flow's don't-use list (their
       enable setup is 30 to 45 ps longer than the plain forms' at every slew
       of the SS tables)
     - stopped at the scan reorder: a hop ran through a ``CKINVDCx20``, which
       the chain walker did not follow (fixed, a3219a3); rerun: WNS -130 ps,
       the smaller gates clocked 217 ps ahead; rejected
   * - 77
     - run 75 with ``BUFx12`` taps (1.16 fF input against 2.26 fF)
     - spread 33.1 ps, reference buffer's gates +14 ps; WNS -62: the repair
       took the target to be out of reach (port paths into gate enables at
       -66) and stopped, leaving lanes at -28
   * - 78
     - run 77, gates on input-port paths take the plain form after the tree,
       setup margin 17 ps
     - WNS -15.9; bank clock leads -71 to +128 ps against the 40 ps aimed at:
       at the driver the tap's wire changes with the tap, which the tap search
       foretells badly; 2,994 hold buffers
   * - 79, 80
     - taps measured on the 12 nearest nets; margin 17 and 0
     - run 79 as run 78 (only five nets lay near one bank); run 80 leads 19 to
       58 ps, WNS -4.9, 1,663 hold buffers
   * - 81, 82
     - taps foretold over all tree nets, the 8 best measured; margin 17 and 0
     - leads -13 to 88 and -9 to 57 ps; 2,239 and 1,664 hold buffers
   * - 83, 84
     - taps beside the bank again (release 1.2's way) with ``BUFx12``; each
       gate whose registers the taps made more than 12 ps late moves one
       level up the tree; plain gates; margin 17 and 0
     - WNS -20.9 and -62.5 (repair stopped again); 1,476 and 1,230 hold
       buffers; one bank's lead -28.5 ps (its near taps were all late)
   * - 85
     - run 83 with the repair's own settings: area priced low against period
       (the outline is frozen and the core has twice the cells' area free)
       and ends within reach closed where a few miss by far
       (``tools/repair_setup.tcl``)
     - WNS -18.5, 1,534 hold buffers
   * - 86
     - the tap search widens to 160 and 400 um while no tap comes within
       8 ps
     - leads 22.8 to 40.7 ps; WNS -48.7 at ``plane_wr_ready`` into the plane
       writer's gate; every other class at +11.6 or more; 1,792 hold buffers

Attempt 1 fixed the port skew's cause and left the class of input ports into
gate enables: with a plain gate (setup about 40 ps) the gate's clock still
led the mean by 120 to 160 ps, the delay of the subtree that each gate of 70
to 134 registers drives.

Attempt 2, the gates on port paths split (run 87). Before the tree, each gate
whose enable an input port drives and that clocks more than 32 registers is
split into copies of the same cell, enable and test enable, each clocking at
most 32 registers that lie together (``flow/cts.tcl``): seven gates into 45.
At global route: WNS -11.3; routed, flow -4.1. Sign-off's ``equiv``, ``rtl``
and ``structure`` checks passed on the split netlist, and ``slack`` failed::

    fail setup/func/SS: -0.011865 ns (at least 0), vec_out_ready to u_core.u_vector_output.u_gate_out.u_icg_split3/ENA; 6 of 16994 endpoints miss

The copies' clocks now lead the mean by about 90 ps, and every failing
endpoint was ``vec_out_ready``'s.

Attempt 3, the setup margin where it belongs (run 88). The margin of 17 ps
(below) was applied to every repair in runs 78 to 87; the earlier repairs'
estimates are further off and a later repair follows each, and runs 83/84
showed the margin there costing hold buffers. Run 88 aims at 0 at placement
and after the tree and at 17 ps at global route only, and swaps the gates'
cells before the scan chains are reordered, so that the order follows the
final arrivals. Global route: WNS -6.8 (one endpoint). Routed, flow +4.1 ps,
hold +11.07 ps, 1,371 hold buffers, 47,030 cells, 7,580.6 um2. Sign-off's
``slack`` and ``clocks`` checks passed::

    setup SS +1.3, TT +67.5, FF +100.2 (func); hold FF +7.1 in func and shift
    port_skew/func/SS/core_clk 0.031055 ns (at most 0.0375), u_plane_wr.plane_wr_data[88]$_SDFF_PP0_/CLK at 0.267, mean 0.2359

A rebuild of run 88's files in another build folder (run 89) gave a
byte-identical final DEF.

Setup margin
------------

On run 74, ``scripts/setup_margin.py`` compared each of sign-off's 1,000
worst endpoints with the same endpoint in the flow's estimates (setup at SS,
functional mode; the flow's JSON reports from ``flow/setup_paths.tcl``)::

    grt: estimate less sign-off (ps): mean -11.6, median -11.8, 90th -4.5, 99th 1.5, 99.9th 11.7, max 16.9
    final: estimate less sign-off (ps): mean -2.0, median -2.2, 90th 2.2, 99th 4.9, 99.9th 7.1, max 7.5

The global-route repair is the last setup repair, and sign-off needs every
endpoint at 0 or more, so its margin is the largest optimism, 16.9 ps,
rounded to 17 (``flow/config.mk``). On run 88 the repair reached -6.8 ps of
the 17 aimed at on the port class, and sign-off read +1.3 ps: the class is
held by the ports' budgets, not by sizing.

What stays open
---------------

- The fast grade signs off with +1.3 ps of setup at SS. The margin rests on
  one layout's estimate error (run 74); the release run repeats the figure.
- Clock skew rose to 50.9 ps on run 88 (44.9 ps in release 1.2): the split
  gates' copies arrive up to 19 ps before the mean and the moved gates' up to
  30 ps after it. Port skew is 31.1 ps against 37.5. The clock-skew figure
  has no limit; its cost to setup is in the classes above. Not traced further.
- The tap search's leads on run 88 spread from 30.5 to 53.5 ps (slow
  corner) against the 40 ps aimed at (run 86: 22.8 to 40.7 ps); banks with
  less lead take hold buffers at their inputs, and those with more give up
  setup at their inputs, which kept +79.5 ps on the routed layout in the
  flow's view.
- The split gates add 38 cells and load each port's enable net with up to
  eight gates.
