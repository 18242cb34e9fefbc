Hold buffers of the routed layout
=================================

The flow's hold repair left 4,305 hold buffers in the layout of run 15, 8.6%
of the 50,197 placed cells, against 3,173 in run 8. We classed every one of
them with ``make hold-report`` (run 19, commit f6c18d8) on the results of
run 15. That layout comes from commit
ce14cff, and the flow, constraints and RTL did not change from there to
16717a7. The constraints read are those of commit 264af2e, whose change to
the scan ports keeps their minimum delays at 0, so every hold check is as in
run 15. The figures below are this run's. The target is meant to be run again
on each new layout.

::

    make -j4 hold-report HOLD_ODB=.../6_final.odb HOLD_SPEF=.../6_final.spef HOLD_EXPECTED=4305

By default the target reads ``build/flow/results/.../6_final.odb`` and
``6_final.spef`` and takes the expected count from the ``hold_buffers`` line
of the flow's ``6_final_figures.txt``. Run 15's results held no figures file,
so the count of the run 13 record was given instead. The six timing sessions
took 66 s one after another and 20 s with ``-j4``, each on one thread.

Parasitics are the flow's own extraction (``6_final.spef``, one set of
OpenRCX rules), read for both corners as the flow's final report reads it.
Sign-off extracts the layout again. Slacks here are therefore not sign-off
figures. The worst hold slack through any chain is +9.9 ps at FF here, while
sign-off found +6.0 ps on a scan hop that has no hold buffer.

Method
------

- Timing repair names its hold buffers ``hold<N>``. All 4,305 are
  ``BUFx2_ASAP7_75t_R`` (2,839) or ``BUFx4_ASAP7_75t_R`` (1,466), and no other
  instance name starts with ``hold``.
- A chain starts at a hold buffer that no other hold buffer drives, and takes
  in every hold buffer that it drives, directly or through other hold
  buffers. The 3,129 chains hold 1 buffer (2,325 chains), 2 (527), 3 (193),
  4 (74), 5 (9) or 6 (1).
- The walk to a chain's sinks passes through any buffer. For 2,754 chains the
  endpoint is one of those sinks. The other 375 reach it through logic.
- Each chain is classed by the worst hold path through its first buffer, at
  the fast corner in the flow's view. The endpoint of that path gives the
  endpoint class. The path's start gives the start class, where a hop from a
  flop output into SI counts as a scan path even across domains.
- The flow's view reads the functional file with ``scan_en_free`` and
  ``clock_tree_built`` set, then drops the hold exceptions of the raw resets,
  as the post-tree hook does. The func and shift sessions read their files as
  sign-off does. Each session loads one corner's Liberty.
- The bare slack of a path is its slack less the cell delays of every hold
  buffer on it. Each chain is given its share of the path's deficit, in
  proportion to its part of that hold delay, in buffers of its own mean
  delay. These are estimates, because taking a buffer out also changes its
  driver's load and wires.

The flow's margin
-----------------

``HOLD_SLACK_MARGIN`` is 10 ps. The flow passes it as the hold margin to
both of its timing repairs. The first runs in the post-tree hook on
placement estimates. The second runs after global routing on global-route
estimates, since ``SKIP_INCREMENTAL_REPAIR`` is not set. Both times the
check already includes the 8 ps hold uncertainty, the 5% derates and the
reconvergence credit of the constraints.

By endpoint
-----------

Slack is in ps, in the flow's view. "Bare" is the fast-corner slack with
every hold buffer on the path taken out.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Chains
     - Buffers
     - Endpoints
     - FF worst
     - FF median
     - SS worst
     - SS median
     - FF bare worst
     - FF bare median
   * - scan SI
     - 1860
     - 2182
     - 1860
     - 9.9
     - 24.7
     - 45.2
     - 75.5
     - -22.5
     - 7.7
   * - SRAM data
     - 192
     - 249
     - 185
     - 25.7
     - 51.2
     - 111.2
     - 164.9
     - 7.2
     - 25.6
   * - SRAM address
     - 1
     - 1
     - 1
     - 49.2
     - 49.2
     - 172.6
     - 172.6
     - 23.0
     - 23.0
   * - SRAM control
     - 3
     - 3
     - 3
     - 35.8
     - 45.6
     - 132.1
     - 151.2
     - 9.8
     - 26.9
   * - D, synchronizer
     - 14
     - 39
     - 14
     - 13.8
     - 47.1
     - 50.1
     - 123.2
     - -22.4
     - 4.3
   * - D, other
     - 1055
     - 1827
     - 982
     - 10.2
     - 38.9
     - 44.4
     - 109.0
     - -18.0
     - -2.8
   * - flop SE (other)
     - 4
     - 4
     - 3
     - 35.7
     - 42.5
     - 84.6
     - 98.1
     - -1.8
     - 2.2
   * - all
     - 3129
     - 4305
     - 3048
     - 9.9
     - 27.4
     - 44.4
     - 80.8
     - -22.5
     - 7.7

No chain ends at a clock-gate enable or an output port. The four SE chains
come from ``scan_en``, which only the flow's view times. For 29 chains the
worst path at the slow corner has another endpoint or start class than at
the fast one.

By start
--------

.. list-table::
   :header-rows: 1

   * - Start
     - Chains
     - Buffers
     - Endpoints
     - FF worst
     - FF median
     - SS worst
     - SS median
     - FF bare worst
     - FF bare median
   * - input port
     - 618
     - 1285
     - 545
     - 9.9
     - 43.9
     - 44.4
     - 116.1
     - -22.5
     - -9.0
   * - same-domain flop
     - 415
     - 499
     - 408
     - 22.1
     - 38.1
     - 60.6
     - 111.3
     - 7.0
     - 17.2
   * - crossing
     - 250
     - 372
     - 249
     - 14.2
     - 43.3
     - 55.9
     - 118.0
     - -10.0
     - 20.5
   * - SRAM output
     - 0
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - scan path
     - 1846
     - 2149
     - 1846
     - 11.3
     - 24.7
     - 47.9
     - 75.5
     - -19.6
     - 7.7

Of the 1,285 buffers behind input ports, 578 follow ``cur_rd_data`` and 574
``ref_rd_data``. Of the 372 behind crossings, 188 sit between the luma FIFO
words and ``plane_wr_data`` or ``plane_wr_sof``, 128 between ``set_held`` and
``set_core``, 28 between ``status_held`` and ``status_fabric``, and 28 before
synchronizer first stages. Another 33 SI buffers follow the ``scan_in``
ports, and the 11 input-port buffers before synchronizers follow the raw
resets.

By mode
-------

A chain is needed in a mode when its bare slack is below 0 there at either
corner. "Margin only" chains have bare slacks from 0 to 10 ps in the flow's
view, and "none" chains are at 10 ps or more in every view.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func and shift
     - shift only
     - flow view only
     - margin only
     - none
   * - scan SI
     - 379
     - 0
     - 0
     - 1299
     - 504
   * - SRAM inputs
     - 0
     - 0
     - 0
     - 12
     - 241
   * - D, synchronizer
     - 0
     - 15
     - 0
     - 16
     - 8
   * - D, other
     - 1205
     - 1
     - 0
     - 65
     - 556
   * - flop SE
     - 0
     - 0
     - 1
     - 2
     - 1
   * - all
     - 1584
     - 16
     - 1
     - 1394
     - 1310

Scan hops are needed in func as well, because the SI hold check is timed
with ``scan_en`` at 0 too. Run 15's worst functional hold path at FF ends on
an SI pin. No buffer is needed in func alone. The 15 shift-only buffers before synchronizers are the
11 after the raw resets and 4 on ``wr_holding``, which failed in run 11.

Buffers needed
--------------

These are the buffers that each class would still need on the extracted
wires, in the flow's view at its margin and in the two modes at 0 ps.

.. list-table::
   :header-rows: 1

   * - Start
     - Present
     - At 10 ps, flow view
     - At 0 ps, func/shift
   * - input port
     - 1285
     - 781
     - 596
   * - same-domain flop
     - 499
     - 21
     - 0
   * - crossing
     - 372
     - 34
     - 3
   * - scan path
     - 2149
     - 1377
     - 121
   * - all
     - 4305
     - 2213
     - 720

Causes and what a fix would gain
--------------------------------

Every gain below is an estimate from the bare slacks of this run, not a
measured result.

- **Chain order against the clock tree** (2,149 buffers). Scan chains are
  stitched by location before the tree is built. On the hops that got
  buffers, the capture clock is late by a median of 14.8 ps at FF after the
  reconvergence credit, and by over 10 ps on 1,668 of 1,846 hops. At the
  10 ps margin the hops need about 1,377 buffers. With no capture clock later
  than its launch clock they would need 1. Ordering each chain along the
  tree's leaves would therefore save up to about 1,400 buffers. Some skew
  stays between leaves, so that figure is an upper bound.
- **Input ports with a minimum delay of 0** (1,285 buffers, 1,152 of them on
  the plane-read data). The ports' minimum delay counts from the mean clock
  arrival, so every register later than the mean fails hold by its lateness.
  About 596 are needed at 0 ps. The budget is the specification's, so the
  flow cannot remove these.
- **Crossings in shift mode** (372 buffers). Only about 34 are needed at the
  margin and 3 at 0 ps. Most crossings hold by their own wires once routed.
  A repair that left the crossings to the routed layout, and then repaired
  only the shift-mode failures, would save about 340.
- **SRAM inputs** (253 buffers). The fakeram view has a hold time of 50 ps.
  After the reconvergence credit, the SRAM clock arrives a median 3.7 ps
  ahead of the registers that drive the inputs at FF. The lead thus helps
  hold, and no chain starts at an SRAM output. About 10 buffers are needed at
  the margin and none at 0 ps, so about 240 could go. A change to the lead
  itself would not save them.
- **The 10 ps margin** is meant to cover the change from estimated to
  extracted wires. Here that change moves hold the other way. With placement
  estimates on the same final layout, 2,332 buffers are needed at the
  margin, against 2,213 on the extracted wires. At 0 ps in the two modes
  720 are needed, so the margin accounts for about 1,500 of the buffers that
  are still needed.

About 2,090 buffers (4,305 less 2,213) are not needed even at the margin on
the final layout. The estimates do not explain this. Possible causes include
changes after the repair, such as the ``rebuffer`` cell in front of
``hold7684``, and the repair's own step size. Neither was checked.
Finding the cause needs the tree-stage database of a new build.

Check of the estimate
---------------------

``make hold-bare-check`` takes every 20th chain out of the layout with
``remove_buffers``, times it again on placement estimates at FF, and compares
each endpoint's slack with the chain's own estimate. This was run 19 too.

::

    chains 155, kept 2, mean of removed minus estimate 2.06 ps, below by over 3 ps 3, above by over 3 ps 46

The estimate is about 2 ps low, on the safe side. The three endpoints that
fell 17 to 33 ps below it are ``u_cur_buffer.entry0[28]`` and ``entry1[28]``,
where two removed chains shared a path. That is the case that the share rule
above covers. ``remove_buffers`` left two of the 157 chains in place, with
its warning that they are port buffers or constrained.

Release layout
--------------

Run 26 (release 1.0, commit ecbb974) ran ``make -j4 hold-report`` on its own
routed layout after ``make handoff``. It found 3,367 hold buffers in 2,818
chains, as the flow reports, with the same 10 ps margin. The plane writer
change and the new scan-port budgets moved the layout, so every figure
differs from run 15's. Slack is in ps in the flow's view at FF, "needed" is
the estimate at the flow's margin and at 0 ps in the two modes::

    class        chains  buffers  endpoints  FF worst  FF median  SS worst  SS median
    input_port      538      901        438       3.0       37.3      25.1      100.0
    same_domain     335      387        334      22.3       31.8      65.9      127.5
    crossing        212      263        212      17.9       38.6      59.1      107.8
    scan_path      1733     1816       1733      13.4       24.1      32.8       73.9
    all            2818     3367       2717       3.0       27.1      25.1       81.1

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Present
     - At 10 ps, flow view
     - At 0 ps, func/shift
   * - scan ``SI``
     - 1,846
     - 1,251
     - 36
   * - SRAM data and control
     - 214
     - 66
     - 4
   * - synchronizer first stages
     - 19
     - 6
     - 3
   * - other functional ``D``
     - 1,287
     - 635
     - 468
   * - ``scan_en`` tree
     - 1
     - 0
     - 0
   * - all
     - 3,367
     - 1,958
     - 511

No chain ends at an output port or at a clock-gate enable, and none starts at
an SRAM output. By start, 866 of the 901 buffers after input ports end on
functional ``D`` pins (which ports they serve was not counted on this
layout), and the 263 after
crossings end on functional ``D`` pins (248) and synchronizers (15).

The causes are those above, with these gains on the release layout, again
estimates from the bare slacks:

- Chain order against the clock tree: 1,816 buffers on scan hops, 1,232
  needed at the margin, and the capture clock later than the launch by a
  median of 13.5 ps after the reconvergence credit (over 10 ps on 1,576 of
  1,733 hops). Ordering the chains along the tree would save up to about
  1,200.
- Crossings: 263 buffers, 30 needed at the margin, so about 230 could go.
- SRAM inputs: 214 buffers, 66 needed at the margin, so about 150 could go.
  The SRAM clock leads the driving registers by a median 9.6 ps at FF after
  the credit, which helps hold.
- Margin: 1,958 buffers are needed at 10 ps and 511 at 0 ps, so the margin
  accounts for about 1,450. Sign-off's worst hold slack is +2.7 ps (a reset
  port in shift mode) and +9.1 ps in functional mode, so a smaller margin
  would need the paths near those figures looked at first.
- 1,409 buffers (3,367 less 1,958) are not needed even at the margin, and
  the cause is open as before.

None of these fixes was made for release 1.0.

Checks seen to fail
-------------------

- ``make hold-report-demo`` runs the report on ``tests/cases/hold_untimed``,
  in which one chain has no hold path in the flow view. It fails with
  ``hold report: FAIL chain hold2 (2 buffers) has no hold path in the flow
  view``.
- With ``HOLD_EXPECTED=3173`` on this layout the report fails with
  ``FAIL 4305 hold buffers found, but the flow reports 3173``.
- Without ``HOLD_EXPECTED`` it fails with ``FAIL cannot read
  .../6_final_figures.txt``.
- On a copy of the layout with 4,264 hold buffers taken out, and the 41
  that ``remove_buffers`` kept renamed, the session fails with
  ``ERROR: no hold buffer in .../no_hold.odb``.

Open and not checked
--------------------

- No hold slack here is a sign-off figure, since sign-off extracts the layout
  again. The typical corner was not timed.
- Bare slacks subtract cell delays on one path per chain. A chain with
  branches is judged by the path through its first buffer only. The same
  holds for a chain whose sinks reach several endpoints through logic
  (102 chains have more than one sink).
- The endpoint count is the number of distinct endpoints of the chains'
  worst paths. Endpoints that a chain serves but that do not limit it are
  listed in the session tables only.
- The cause of the 2,090 buffers that are not needed is open, as above.
- The classes and causes above were worked out on run 15's layout. On the
  release layout only the report's tables were read, and the per-hop and
  per-chain reading of the causes was not repeated.
