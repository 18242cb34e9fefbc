Hand-off timing views against flat timing
=========================================

We read each Liberty view of ``make handoff`` back as the only cell of a
wrapper and compared its port timing with flat timing of the same layout, at
the same corner and mode, from the same SDC. The layout is run 15's (commit
ce14cff, the layout of the record *Rebuild on a new machine and more DRC
draws*), taken from a copy of that run's results. The views were written again
at commit 0fe9357 with the functional constraints of commit 264af2e, in which
the scan ports get 40% of their clock outside the block. The figures below
come from that commit's scripts, except for the first views under *AHB read
data*, which were written and checked without the settings file. The final
release run will rerun ``make handoff`` and ``make view-check`` on its own
layout.

Method
------

``make view-check`` runs two sessions of the router for each view
(``flow/port_timing.tcl``) and then ``scripts/compare_views.py``:

- The flat session reads the handed-off database and SPEF, the cell Liberty
  of one corner and the hand-off SDC of the mode, with the settings that the
  views are written with.
- The view session links the view as instance ``u_block`` of a wrapper with
  the same ports. It reads the hand-off SDC without what names the block's
  inside: 11 ``set_max_delay`` and 11 ``set_false_path`` lines and the four
  derates on the SRAM library cells. The global derates, clocks, uncertainty,
  loads and case analysis stay.
- Port delays in the SDC count from a reference register near the mean clock
  arrival, which the view has no pin for. The view session adds that
  register's clock arrival, as the flat session measures it, to each input
  delay (late for ``-max``, early for ``-min``) and takes it off each output
  delay (early for ``-max``, late for ``-min``), as the timer does with
  ``-reference_pin``.
- For every port both sessions report the worst setup and hold path from an
  input or to an output. Inputs are compared by slack. Outputs are compared by
  their latest and earliest arrival, which is what the clock-to-output arcs
  carry, because flat output slack also holds a reconvergence credit between
  the reference register and the launching register that the view can't give.
- A port that is missing or untimed on one side, a line that can't be read or
  a session that stops without its end mark fails the check. So does any
  difference over 5 ps. That is less than the block's hold margin at the fast
  corner (+6.0 ps at sign-off in run 15) and 0.5% of the core period, and
  about five times the largest difference that remains (below). Ports that
  carry an exception are reported and not judged.

The views and the two sessions take::

    make handoff           51 s (three view sessions, one thread each)
    make view-check        12 s (six sessions)
    make view-check-demo    6 s
    make view-check-sta   8.1 min (two views, flat sessions in OpenROAD)

A second ``make handoff`` wrote the same Liberty, SDC and LEF files, byte for
byte.

Results
-------

All three views pass. The func slow report reads::

    group                    dir    ports  setup diff worst port                hold diff worst port                 CRPR
    plane reads              input    270       -0.01 cur_rd_data[55]               +0.01 cur_rd_data[12]            0.00
    plane reads              output     2       -0.34 cur_rd_ready                  -0.60 cur_rd_ready              13.97
    plane write              input      1       +0.00 plane_wr_ready                +0.00 plane_wr_ready             0.00
    plane write              output   130       -0.66 plane_wr_data[77]             -0.63 plane_wr_data[43]          7.54
    vectors in               input     70       +0.00 vec_in_data[7]                +0.00 vec_in_pass[3]             0.00
    vectors in               output     1       +0.05 vec_in_ready                  -0.26 vec_in_ready              13.97
    vectors out              input      1       +0.00 vec_out_ready                 -0.00 vec_out_ready              0.00
    vectors out              output    70       +0.52 vec_out_pass[1]               -0.50 vec_out_data[27]          13.97
    luma                     input     13       -0.09 luma_data[8]                  +0.00 luma_valid                 0.00
    AHB-Lite                 input     52       -0.11 ahb_hwdata[2]                 -0.01 ahb_hwdata[15]             0.00
    AHB-Lite                 output    35       +0.93 ahb_hrdata[19]                -0.25 ahb_hrdata[28]            22.80
    scan data                input     16       -0.01 scan_in[14]                   -0.01 scan_in[13]                0.00
    scan data                output    16       +0.63 scan_out[3]                   -0.41 scan_out[12]              22.80
    scan enable              input      1     untimed                             untimed                            0.00
    ports with exceptions    input      3    +2893.81 vid_rst_n                   untimed                            0.00
    VIEW CHECK PASS func_slow: 0 faults, 684 ports, 3 not judged

A difference is view minus flat, in ps: slack for inputs, arrival for outputs.
The largest in each group, for the three views:

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - func slow setup
     - func slow hold
     - func fast setup
     - func fast hold
     - shift slow setup
     - shift slow hold
   * - plane reads
     - in
     - -0.01
     - +0.01
     - -0.00
     - -0.01
     - -0.01
     - +0.01
   * - plane reads
     - out
     - -0.34
     - -0.60
     - -0.05
     - -0.32
     - -0.34
     - -0.60
   * - plane write
     - in
     - +0.00
     - +0.00
     - +0.00
     - -0.00
     - +0.00
     - +0.00
   * - plane write
     - out
     - -0.66
     - -0.63
     - -0.33
     - -0.29
     - -0.66
     - -0.63
   * - vectors in
     - in
     - +0.00
     - +0.00
     - -0.00
     - +0.00
     - +0.01
     - +0.00
   * - vectors in
     - out
     - +0.05
     - -0.26
     - +0.04
     - -0.05
     - +0.05
     - -0.26
   * - vectors out
     - in
     - +0.00
     - -0.00
     - +0.00
     - -0.00
     - +0.01
     - -0.00
   * - vectors out
     - out
     - +0.52
     - -0.50
     - +0.25
     - -0.22
     - +0.52
     - -0.50
   * - luma
     - in
     - -0.09
     - +0.00
     - -0.03
     - +0.00
     - -0.09
     - +0.00
   * - AHB-Lite
     - in
     - -0.11
     - -0.01
     - -0.06
     - -0.01
     - -0.11
     - -0.01
   * - AHB-Lite
     - out
     - +0.93
     - -0.25
     - +0.57
     - -0.17
     - +0.93
     - -0.25
   * - scan data
     - in
     - -0.01
     - -0.01
     - -0.00
     - -0.01
     - -0.01
     - -0.01
   * - scan data
     - out
     - +0.63
     - -0.41
     - +0.46
     - -0.21
     - +0.63
     - -0.41
   * - resets
     - in
     - not judged
     - not judged
     - not judged
     - not judged
     - +0.00
     - -0.00

``scan_en`` is untimed on both sides in both modes, since case analysis holds
it. The clock ports are only checked for presence. Two runs of the same
scripts gave the same tables to the last digit. An earlier version of the
flat session, which asked for no path reports, read ``vec_out_ready`` 0.2 ps
apart from these figures.

The fast view carries the fast clock-to-output. ``plane_wr_data[43]``, for
example, arrives at 239.4 to 279.6 ps in the fast view against 239.5 to
279.7 ps flat at FF, and at 409.4 to 496.0 ps in the slow view.

AHB read data
-------------

The first views failed at both functional corners, on the earliest arrival of
the AHB read data:

::

    fault: ahb_hrdata[17] hold: arrival 390.54 ps in the view and 399.27 ps flat, -8.73 ps apart
    VIEW CHECK FAIL func_slow: 9 faults, 684 ports, 3 not judged
    VIEW CHECK FAIL func_fast: 8 faults, 684 ports, 3 not judged

By default the router times gate inputs that switch together as one. Written
that way, the functional models marked 26 ``ahb_hrdata`` outputs, which come
through the read-data mux, with an attribute of the router's own, and gave
them early arcs below flat timing. The late arcs agreed. The shift model,
written with ``scan_en`` at 1, marked 11 outputs and agreed everywhere. Flat
timing of the same port with that setting off moved by only 1.1 ps, so the
difference lay in how the models were written. The views are now written with
inputs timed one by one, from a settings file in ``tools/`` that the flat
sessions of the check also read. The models then carry no such attribute.

.. list-table::
   :header-rows: 1

   * - AHB-Lite outputs, view minus flat
     - Before
     - After
   * - func slow, earliest arrival
     - -8.73 ps (``ahb_hrdata[17]``)
     - -0.25 ps (``ahb_hrdata[28]``)
   * - func slow, latest arrival
     - +1.01 ps (``ahb_hrdata[19]``)
     - +0.93 ps (``ahb_hrdata[19]``)
   * - func fast, earliest arrival
     - -5.92 ps (``ahb_hrdata[13]``)
     - -0.17 ps (``ahb_hrdata[17]``)
   * - func fast, latest arrival
     - +0.62 ps (``ahb_hrdata[5]``)
     - +0.57 ps (``ahb_hrdata[11]``)
   * - ports over 5 ps
     - 9 slow, 8 fast
     - 0

The cause is seen and not explained. The models were written with the same
database, SPEF, libraries and constraints both times, and only that setting
changed.

Flat timing in OpenROAD's timer
-------------------------------

``make view-check-sta`` runs the flat sessions in OpenROAD, the timer that
sign-off uses, on the final DEF, since OpenROAD can't read the router's
database. Both functional views pass there too, within 1.06 ps
(``ahb_hrdata[19]``, latest arrival, SS) and 0.60 ps at FF. OpenROAD gives no
reconvergence credit at the outputs, so there the view's output slack equals
flat slack.

The shift view has no such run. With ``scan_en`` at 1, OpenROAD passes no
rising edge through the clock gates, so the reference registers behind them
have no rising arrival, and the flat session stopped with::

    Error: port_timing.tcl, 202 no rising clock arrival at reference pin u_core.u_ref_path.u_aligner.g_stage[6].g_row.value[53]$_DFF_P_/CLK: (core_clk v) r ---:--- f 5206.7651:5242.6558

The same run confirms the AHB fix from the other side. We ran the router's
flat session of func slow once more by hand without ``HANDOFF_SETUP``, so with
its default of joint inputs, and compared its table with OpenROAD's by
``scripts/compare_views.py``. It reads the latest arrival of
``ahb_hrdata[2]`` 4.62 ps later than OpenROAD, against 0.31 ps
(``ahb_hrdata[5]``) with the settings file. Every other group agreed within
0.40 ps both ways.

What the views leave out
------------------------

- **Derates in the clock-to-output arcs.** The setup and hold arcs of the
  inputs hold the block's derates (0.95 early, 1.05 late, 0.90 and 1.10 on
  the SRAMs). The clock-to-output arcs hold none, so the reader must derate
  the block's instance. With the two global derate lines taken out of the
  func slow session by hand (``grep -v`` on the hand-off SDC, then the view
  session of ``flow/port_timing.tcl``), the inputs stayed within 0.11 ps,
  while the largest output difference of each group was 20.4 to 38.3 ps,
  with 508 faults in all.
- **Reconvergence credit at the outputs.** The router's flat output slack
  includes up to 13.97 ps (slow) and 8.28 ps (fast) on core outputs and 22.80
  and 12.61 ps on the fabric outputs, credited between the reference register
  and the launching register. The view's output slack is that much lower, and
  equal to OpenROAD's, which gives no such credit.
- **The reset bounds.** The constraints give each raw reset one core period to
  its synchronizer's first stage (``set_max_delay -ignore_clock_latency``) and
  no hold check. The models leave out exceptions that end on internal cells,
  so they time the resets as plain inputs of their clock: at func slow the
  view gives ``core_rst_n`` 656.4 ps of setup slack, against 456.2 ps under
  the bound, and ``vid_rst_n`` 3,409.8 against 515.9, and hold arcs where
  flat timing has none. In shift mode, without the exceptions, the resets
  agree.
- **The SRAMs' corners.** The SRAM Liberty is typical only and is used at
  every corner with twice the cell derate. No port's worst path in these runs
  starts or ends at an SRAM, but the clock pins' minimum period (908.4 ps for
  ``core_clk`` in the slow view) and every internal figure that passes through
  an SRAM is an estimate.
- **Other table points.** The comparison drives inputs ideally and loads
  outputs with 5 fF, as the hand-off SDC does. Other slews and loads are read
  from the same tables but were not compared. The pulse-width, minimum-period
  and clock-tree arcs of the clock pins, pin capacitances and transition and
  load limits were not compared either.

Demonstration and reports
-------------------------

``make view-check-demo`` reads the slow view against fast flat timing, and
fails as it must::

    VIEW CHECK FAIL slow_as_fast: 1153 faults, 684 ports, 3 not judged
    view-check-demo: the slow view read as the fast one failed, as expected
    fault: vec_in_ready is missing from the flat timing
    view-check-demo: the table without vec_in_ready failed, as expected
    build/views/demo/unparsed.tsv:1623: not a number: '12.5ps'
    view-check-demo: the table with an unreadable time failed, as expected

``make handoff`` also wrote the Vt and cell-list reports of the final DEF::

      RVT      45934  91.51%
      LVT       3292   6.56%
      SLVT       971   1.93%
    SLVT share: 1.93% of 50197 instances, within 32%
    off-list instances: 0 of 50197

Open
----

- The final release layout needs ``make handoff`` and ``make view-check``
  again; these figures belong to run 15's layout.
- The cause of the early AHB arcs under joint inputs is not known.
- The shift view was compared with the router's flat timing only.
- The hand-off SDC counts the port budgets from reference registers whose
  clock arrival, midway between early and late, is 220.9, 213.2 and 229.9 ps
  at SS. Sign-off picked other registers, and its report gives 233.7, 224.1
  and 241.1 ps for them. The two choices were not compared in one timer.
- The abstract LEF, GDS and netlist were copied, not checked.

Release layout
--------------

The release run, run 26 at commit ecbb974 (*Release 1.0*), ran ``make
handoff`` and ``make view-check`` on its own layout, with the scripts of that
commit. All three views pass::

    VIEW CHECK PASS func_slow: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS func_fast: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS shift_slow: 0 faults, 684 ports, 0 not judged

The largest difference in each group, view minus flat in ps, is the larger of
the setup and hold columns of each view's report:

.. list-table::
   :header-rows: 1

   * - Group
     - Dir
     - func slow
     - func fast
     - shift slow
   * - plane reads
     - in
     - -0.01
     - +0.01
     - +0.01
   * - plane reads
     - out
     - -0.51
     - +0.41
     - -0.51
   * - plane write
     - in
     - -0.00
     - -0.00
     - -0.00
   * - plane write
     - out
     - -0.65
     - -0.35
     - -0.65
   * - vectors in
     - in
     - +0.01
     - -0.01
     - -0.01
   * - vectors in
     - out
     - -0.26
     - +0.32
     - -0.26
   * - vectors out
     - in
     - +0.00
     - -0.00
     - +0.00
   * - vectors out
     - out
     - +0.51
     - -0.28
     - +0.51
   * - luma
     - in
     - -0.01
     - -0.01
     - -0.01
   * - AHB-Lite
     - in
     - -0.24
     - -0.13
     - -0.24
   * - AHB-Lite
     - out
     - +1.11
     - +0.60
     - +1.11
   * - scan data
     - in
     - -0.01
     - -0.01
     - +0.01
   * - scan data
     - out
     - +0.53
     - +0.49
     - +0.53
   * - resets
     - in
     - not judged
     - not judged
     - +0.01

The largest is +1.11 ps, the latest arrival of ``ahb_hrdata[11]`` at SS in
both modes. The reconvergence credit of the flat outputs is larger on this
layout: 19.00 ps (slow) and 10.53 ps (fast) on the core outputs and 32.03 and
20.76 ps on the AHB-Lite outputs. The reference registers changed
with the layout, to ``u_core.u_search.g_lane[0].u_lane.key[0]``,
``u_luma_fifo.g_entry[2].word[110]`` and ``u_regs.penalty_lo[0]``.
