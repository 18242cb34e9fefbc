Integration notes
=================

Midleton-ME is delivered as one hard block, ``midleton_me``, on a die of
283.043 x 190.038 um, in two speed grades on one layout: the base grade
(``core_clk`` 1.067 GHz) and the fast grade (``core_clk`` 1.333 GHz), whose
clocks, budgets and conditions the specification gives ("Speed grades").
``make handoff`` writes the views of both grades from the final layout into
``build/handoff``, and ``make view-check`` reads the timing views back
against flat timing of that layout. The figures below are those of the
release 1.3 layout, from run 90 (the record run of the release content, whose
layout the release run repeats), unless a figure names another run.
Release 1.3 is a new layout of the 1.1 RTL in the 1.1 outline, with the pins,
macro placement and abstract LEF of release 1.1, so the block's footprint at
the chip level is unchanged, while its timing and power figures are new.
These notes cover what each view stands for and what the chip level must add
around the block. Release 1.4 adds a second layout of the same block in a
compact outline of 42,901.8 um2 for a smaller chip, signed off in both
grades; `Compact outline`_ gives what differs for it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - Stands for
     - Leaves out
   * - routed database, GDS
     - ``midleton_me.odb``, ``.gds``
     - copies of the final layout
     - the block as signed off
     -
   * - abstract LEF
     - ``midleton_me.lef``
     - abstract of the routed block, occupied layers blocked whole
     - pins on M4 and M5, the M9 straps as pins of ``VDD`` and ``VSS``
     - antenna figures of the pins
   * - functional models, slow
     - ``fast/midleton_me_slow.lib``, ``base/midleton_me_slow.lib``
     - timing model of the routed block with its SPEF, in a session with only
       the SS cell libraries loaded, from the grade's functional constraints
       with ideal inputs; libraries ``midleton_me_fast_slow`` and
       ``midleton_me_base_slow``
     - SS, 0.63 V, 100 C, functional mode of each grade
     - see `Using the timing models`_
   * - functional models, fast
     - ``fast/midleton_me_fast.lib``, ``base/midleton_me_fast.lib``
     - as above with only the FF libraries loaded
     - FF, 0.77 V, 0 C, functional mode of each grade
     - as above
   * - shift model
     - ``midleton_me_shift_slow.lib``
     - as the slow models, from the shift constraints, which are the same in
       both grades
     - SS, shift mode
     - as above
   * - netlist, parasitics
     - ``midleton_me.v``, ``.spef``
     - the final netlist and its one extraction, which serves every corner
     - flat timing of the chip
     -
   * - constraints
     - ``fast/midleton_me_func.sdc``, ``base/midleton_me_func.sdc``,
       ``midleton_me_shift.sdc``
     - the constraints of each grade's functional mode and of shift mode as
       the slow session applied them, port delays with their reference
       registers
     - flat timing of the chip
     -
   * - cell list, Vt report
     - ``approved_cells.txt``, ``cell_list_report.txt``, ``vt_report.txt``
     - the approved list and the checks of the final DEF against it
     - 0 of 47,030 instances off the list, 11.06% SLVT
     -

The SRAMs have a typical Liberty view only, which every corner uses with
twice the cell derate (0.90 early, 1.10 late). Every figure that rests on a
path through an SRAM is therefore an estimate, in the models and in flat
timing alike. No port's worst path in the view check starts or ends at an
SRAM, but the minimum periods on the clock pins of the models (714.9 ps for
``core_clk`` at SS in both grades' models) include such paths.

Using the timing models
-----------------------

Each model was written in a session with one corner loaded, and read back
within 0.84 ps of flat timing of the block at every judged port, in both
grades (``make view-check``, five views, run 90). Its use at
the chip level needs the following.

- **Derates.** The setup and hold arcs of the inputs already hold the block's
  derates (0.95 early and 1.05 late on cells and wires). The clock-to-output
  arcs hold none. Apply those derates to the block's instance, as a global
  ``set_timing_derate`` does, or the outputs read 20 to 38 ps optimistic at
  SS. That figure was measured on run 15's layout and not again on the
  release layout.
- **Drivers and loads.** The inputs are modelled with an ideal driver, so the
  chip level adds its own drivers once. The block was signed off with a
  ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every output.
- **Port budgets.** The budgets count from a reference register near the mean
  clock arrival inside the block, which the models have no pin for. Add that
  register's arrival to each input budget (late for setup, early for hold) and
  take it off each output budget (early for setup, late for hold):

  .. list-table::
     :header-rows: 1

     * - Clock
       - Reference register
       - SS, early to late
       - FF, early to late
     * - ``core_clk``
       - ``u_core.u_search.g_lane[1].u_lane.key[3]``
       - 206.9 to 240.1 ps
       - 131.3 to 151.3 ps
     * - ``vid_clk``
       - ``u_luma_fifo.g_entry[7].word[7]``
       - 208.8 to 245.8 ps
       - 128.6 to 149.6 ps
     * - ``fabric_clk``
       - ``u_regs.penalty_hi[23]``
       - 213.2 to 250.4 ps
       - 130.2 to 151.6 ps

  The reference registers and their arrivals are the same in both grades.
  Sign-off picks its own reference registers, and its report for run 90
  gives a ``core_clk`` mean of 235.9 ps at SS.
- **Output slack.** The router's flat timing credits the clock path that the
  launching register shares with the reference register, up to 12 ps on the
  core outputs, 37 ps on the AHB outputs and 28 ps on the scan outputs at SS
  (7, 21 and 16 ps at FF).
  OpenROAD's timer, which sign-off uses, gives no such credit at the ports,
  and neither can the models, so their output slack equals its.
- **Exceptions.** The models leave out the exceptions that end on inner cells.
  The only ones that start at a port are those of the raw resets (see
  `Clocks and resets`_), so the models time the resets as plain inputs of
  their clock.

Ports
-----

In functional mode the budgets are the share of the period spent outside the
block, as maxima, with minima of 0. They are the same absolute figures in
both grades, but for the scan ports, which keep 40% of the grade's period:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``cur_rd_*``, ``ref_rd_*``
     - ``core_clk``
     - 375 ps
     - 330 ps
   * - ``vec_in_*``
     - ``core_clk``
     - 420 ps
     - 420 ps
   * - ``plane_wr_*``, ``vec_out_*``
     - ``core_clk``
     - 470 ps
     - 470 ps
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - ``core_clk``
     - 375 ps (base), 300 ps (fast)
     - 375 ps (base), 300 ps (fast)
   * - ``luma_*``
     - ``vid_clk``
     - 1500 ps
     -
   * - ``scan_in[14]``, ``scan_out[14]``
     - ``vid_clk``
     - 1500 ps (base), 1200 ps (fast)
     - 1500 ps (base), 1200 ps (fast)
   * - ``ahb_*``
     - ``fabric_clk``
     - 1250 ps
     - 1100 ps
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``fabric_clk``
     - 1000 ps
     - 1000 ps

The scan ports thus get 40% of their clock outside the block in functional
mode, the same share as in shift mode, where all three clocks run at 10 ns in
phase and every port gets 4 ns each way. ``scan_en`` is held at 0 by case
analysis in functional mode and at 1 in shift mode, so neither mode times it.
The chip must hold it low in functional mode.

With these budgets the models read, at the worst port (resets aside), in
``make view-check`` of run 90:

.. list-table::
   :header-rows: 1

   * - Model
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - fast grade, SS
     - +15.6 ps (``vec_out_ready``)
     - +15.1 ps (``scan_in[4]``)
     - +11.6 ps (``vec_out_valid``)
     - +41.1 ps (``plane_wr_data[80]``)
   * - fast grade, FF
     - +105.1 ps (``vec_out_ready``)
     - +4.2 ps (``scan_in[4]``)
     - +120.4 ps (``vec_out_valid``)
     - +17.2 ps (``plane_wr_data[80]``)
   * - base grade, SS
     - +202.6 ps (``vec_out_ready``)
     - +15.1 ps (``scan_in[4]``)
     - +198.6 ps (``vec_out_valid``)
     - +41.1 ps (``plane_wr_data[80]``)
   * - base grade, FF
     - +292.1 ps (``vec_out_ready``)
     - +4.2 ps (``scan_in[4]``)
     - +307.4 ps (``vec_out_valid``)
     - +17.2 ps (``plane_wr_data[80]``)

In the fast grade the inputs into the block's clock-gate enables
(``vec_out_ready``, ``cur_rd_valid``, ``plane_wr_ready``) and the valid
outputs keep the least setup: sign-off read +1.3 ps at SS inside the block on
``vec_out_ready``'s paths, where the router's flat timing, and so the model,
credits a little more of the clock path. The chip level must deliver these
inputs within their budgets exactly; they have no slack to lend.

Hold margin
-----------

Inside the block the worst hold slack at sign-off was +7.1 ps at FF in both
modes (run 90); hold does not depend on the grade. Sign-off's goals hold it
at +6 ps or more in functional mode and +2.4 ps or more in shift mode. Flat
timing of a chip with the block's netlist and SPEF may read hold inside the
block 4 to 6 ps worse than the block alone, so the chip level must run flat
hold at FF and expect 1.1 to 3.1 ps there. At the ports, the FF models give
``scan_in[4]`` only +4.2 ps of hold with an ideal driver, so the chip's
earliest arrival there, its driver included, may come at most 4.2 ps before
the reference arrival.

Clocks and resets
-----------------

- In the base grade ``core_clk`` runs at 1.067 GHz (937 ps) and ``vid_clk``
  at 266.7 MHz (3749 ps); in the fast grade at 1.333 GHz (750 ps) and
  333.3 MHz (3000 ps). ``fabric_clk`` runs at 400 MHz (2500 ps) in both. The
  three are asynchronous to each other, and every crossing inside the block
  is synchronized. The chip applies the grade's constraints from ``base/`` or
  ``fast/``, or ``constraints/midleton_me_func.sdc`` with ``SPEED_GRADE`` set.
- Every register but the held settings set of the fabric side, which
  nothing reads before it is loaded, has a synchronous reset from a two-flop
  synchronizer, so every clock must run while its reset is low. A pulse on a
  reset port shorter than one clock period may be missed and then resets
  nothing. Past power-up, a reset that reaches a domain holds it for at least
  30 ns in the base grade and 24 ns in the fast grade. The stretch is certain
  only once a domain has been in reset for its count, so a power-up reset
  must hold each port low for at least 32 ``core_clk``, 8 ``vid_clk`` and
  12 ``fabric_clk`` cycles (*Midleton-ME interface*, Clocks and resets).
- The raw resets are asynchronous. The block's constraints give each one core
  period (937 ps in the base grade, 750 ps in the fast grade) from its port
  to the first synchronizer stage and no hold check, and the block uses
  382 ps of it on ``core_rst_n``, 372 ps on ``vid_rst_n`` and 375 ps on
  ``fabric_rst_n`` at SS (the flow's extraction of run 90). The models time the
  resets against their clocks instead, with setup and hold arcs. The chip
  level should set these false, as the block's constraints do for hold.
- In shift mode the tester drives the three clocks in phase at 100 MHz.

Power
-----

Static IR drop has one budget of 2.5% of the supply on each rail, from the
chip's supply to every cell, at the slow corner (SS, 0.63 V, 100 C), where
every target of the specification is set. Sign-off measures the block's part
from ideal supplies at its bump pads, on the workload run at that corner and
at the grade's core period, with each 256x128 bank charged 2.5 mW and the
256x64 bank 1.5 mW in both grades: the banks' 2.0 and 1.2 mW at 1.067 GHz,
scaled with the access rate to 1.333 GHz (release 1.2 charged 2.0 and
1.2 mW). In run 90 the fast grade drew 104.8 mW at SS, 81.2 mW of it in the
13 SRAMs and 2.2 mW of leakage, and dropped 1.81% on VDD (11.4 mV, at current
bank 0) and 1.79% on VSS (11.3 mV, at the field bank). The base grade drew
90.6 mW (71.6 mW of it in the SRAMs) and dropped 1.60% on VDD and 1.58% on VSS. The chip level
therefore has 0.69% on VDD and 0.71% on VSS (4.3 and 4.5 mV at 0.63 V) for
the package, the bumps and everything above the block's M9, the fast grade's
share, which serves both. Release 1.2 left it 1.04% on VDD at SS with the
SRAMs at 2.0 and 1.2 mW.

The block's grid ends in M9 straps 2 um wide at a 10.8 um pitch, north to
south, over M8 straps east to west. Its drop assumes this bump plan, in the
block's coordinates:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - pads
     - 16 um square, flip-chip, wholly on the die
   * - rows
     - five, 40 um apart, centres at y = 10 to 170 um
   * - columns
     - eleven, 25 um apart, centres at x = 14 to 264 um
   * - rails
     - VDD and VSS alternate along a row, and each row starts with the other
       rail (VDD first at x = 14, y = 10 um)
   * - count
     - 28 VDD and 27 VSS bumps
   * - feed
     - every M9 strap of the pad's rail under the pad, along the pad's length

The columns are matched to the M9 strap offset, so that every SRAM has a strap
of each rail under a pad. Moving the bumps or the straps leaves some SRAM fed
from a distant pad only.

Streams
-------

- The five streams face the frame-memory controller on the north edge. Every
  stream port is registered inside the block, and ``ready`` never depends on
  ``valid`` in the same cycle.
- A pass needs the three inputs of the interface description (*Midleton-ME
  interface*, Passes) in order, fed together. The block takes each input only
  as far ahead of the others as its stores allow (at the start of a pass two
  block rows of the current frame, 32 lines of the reference frame and six
  rows of the field, each with two more words in its input buffer), so a
  controller that sends the whole current frame before it starts the
  reference frame stalls the pass for good. The controller sends the plane words of the current and reference
  frames with ``sof`` and the same ``bwd`` bit on both, and the forward field
  on ``vec_in``. It numbers the passes modulo 16 on all
  three inputs, so that the block can bring them back to one pass after a
  core reset. For the first forward pass after start-up a field of zero
  records serves.

Registers and interrupts
------------------------

- The AHB-Lite slave answers with zero wait states and 32-bit accesses only.
  Software writes ``FRAME_SIZE``, the penalties, the threshold and the seed,
  then sets ``CTRL.ENABLE``. Changes take effect at the next pass.
- ``ahb_irq`` is a level, high while an enabled ``EVENTS`` bit is set.
  Software clears the bits by writing 1.

Placement at the chip level
---------------------------

- The fuse bank for panel trim owns the southwest corner of the block. The
  block keeps that corner free of cells and of M1 to M4.
- Luma pins are on the west edge above the keep-out, the AHB-Lite and scan
  pins on the south edge east of it, and the stream pins on the north edge.
- Signals use M1 to M7. The chip's grid connects to the M9 straps.

Compact outline
---------------

The compact outline is the same block, ``midleton_me``, with the same RTL,
fast-grade netlist, ports, banks, constraints and port budgets, on a die of
288.983 x 148.458 um (42,901.8 um2, 1.947:1; specification, "Compact
outline"). It is a second layout beside the 1.3 outline, signed off in both
grades (``signoff/midleton_me_compact_fast.toml``,
``signoff/midleton_me_compact.toml``). ``make handoff OUTLINE=compact`` writes
the same set of views, with the same file names, into
``build/compact/handoff``, and ``make view-check OUTLINE=compact`` reads them
back; everything in `Hand-off views`_ and `Using the timing models`_ holds
for them. The figures below are those of run 104, the record run of the
release 1.4 content, unless a figure names another run
(``runs/26_compact_outline.rst``).

What differs from the 1.3 outline at the chip level:

- **Footprint and abstract.** The die, the keep-out's place, the pin places
  and the M9 straps are new, so the abstract LEF is a new one, not release
  1.1's. The fuse keep-out keeps its physical size, 50.22 x 40.99 um inside
  the core in the southwest corner (52.27 x 43.14 um from the die corner),
  free of cells and of M1 to M4.
- **Pins.** Each interface's pins stand together over the logic that uses
  them, two tracks (0.096 um) apart, in the order of ``flow/pins_compact.tcl``;
  the pin order differs from the 1.1 plan's.

  .. list-table::
     :header-rows: 1

     * - Edge, layer
       - Pins
       - Place (um, die coordinates)
     * - north, M5
       - ``cur_rd_*`` (136)
       - x = 58.956 to 71.916
     * - north, M5
       - ``core_clk``, ``core_rst_n``, then ``ref_rd_*`` (136)
       - x = 199.500 to 212.652
     * - north, M5
       - ``vec_out_*`` (71)
       - x = 222.636 to 229.356
     * - north, M5
       - ``plane_wr_*`` (131), then ``vec_in_*`` (71)
       - x = 240.396 to 259.692
     * - west, M4
       - ``luma_*`` (13), ``vid_clk``, ``vid_rst_n``
       - y = 44.172 to 45.516, just above the keep-out
     * - south, M5
       - ``scan_en``, ``scan_in`` (16), ``scan_out`` (16)
       - x = 185.676 to 188.748
     * - south, M5
       - ``ahb_*`` (87), ``fabric_clk``, ``fabric_rst_n``
       - x = 209.100 to 219.180

- **Port budgets and reference registers.** The budgets are those of
  `Ports`_. The reference registers differ, and so do their arrivals, which
  the chip level adds to each input budget and takes off each output budget
  as in `Using the timing models`_:

  .. list-table::
     :header-rows: 1

     * - Clock
       - Reference register
       - SS, early to late
       - FF, early to late
     * - ``core_clk``
       - ``u_core.u_block_sequencer.loop_count[6]``
       - 218.1 to 257.3 ps
       - 137.5 to 160.5 ps
     * - ``vid_clk``
       - ``u_luma_fifo.g_entry[7].word[9]``
       - 214.7 to 252.2 ps
       - 139.7 to 162.2 ps
     * - ``fabric_clk``
       - ``u_settings.set_held[7]``
       - 225.6 to 263.1 ps
       - 139.4 to 160.9 ps

- **Model slacks.** ``make view-check OUTLINE=compact`` on run 104 read
  every model within 0.9 ps of flat timing at every judged port. At the
  worst port (resets aside) the models read:

  .. list-table::
     :header-rows: 1

     * - Model
       - Input setup
       - Input hold
       - Output setup
       - Output hold
     * - fast grade, SS
       - +22.1 ps (``vec_out_ready``)
       - +3.0 ps (``ref_rd_data[63]``)
       - +9.2 ps (``plane_wr_data[127]``)
       - +58.1 ps (``scan_out[13]``)
     * - fast grade, FF
       - +107.7 ps (``vec_out_ready``)
       - +1.5 ps (``cur_rd_data[10]``)
       - +114.1 ps (``plane_wr_data[127]``)
       - +24.7 ps (``scan_out[13]``)
     * - base grade, SS
       - +209.1 ps (``vec_out_ready``)
       - +3.0 ps (``ref_rd_data[63]``)
       - +196.2 ps (``plane_wr_data[127]``)
       - +58.1 ps (``scan_out[13]``)
     * - base grade, FF
       - +294.7 ps (``vec_out_ready``)
       - +1.5 ps (``cur_rd_data[10]``)
       - +301.1 ps (``plane_wr_data[127]``)
       - +24.7 ps (``scan_out[13]``)

  The models' inputs have an ideal driver, so their input hold is less than
  sign-off's, which drives every input with a ``BUFx4_ASAP7_75t_R``. The
  chip's earliest arrival at ``cur_rd_data`` and ``ref_rd_data``, its driver
  included, may come at most 1.5 ps before the reference arrival at FF, less
  than the 4.2 ps of the 1.3 outline.
- **Hold.** Inside the block the worst hold slack at sign-off is +8.6 ps at
  FF in both modes, in both grades. The 1.3 outline's estimate of how much
  worse flat timing of a chip reads hold inside the block (`Hold margin`_)
  was not measured again on this layout.
- **Clocks.** Port skew of ``core_clk`` at SS is 36.6 ps against the fast
  grade's 37.5 ps limit (5% of 750 ps), at ``u_core.u_ref_buffer`` registers
  (31.5 ps at TT, 28.5 ps at FF); clock skew 49.3 ps. The chip should not
  count on more than the budgets of `Ports`_ at the fast grade.
- **Power and IR drop.** The fast grade draws 105.7 mW at SS (81.2 mW in the
  banks, 2.32 mW of leakage) and drops 1.97% on VDD (12.4 mV, at the
  row-above bank in the southeast corner) and 1.73% on VSS (10.9 mV, at the
  field bank). The base grade draws 91.3 mW and drops 1.70% on VDD
  and 1.53% on VSS. The chip level therefore has 0.53% on VDD and
  0.77% on VSS (3.3 and 4.9 mV at 0.63 V), the fast grade's share, which
  serves both, for the package, the bumps and everything above the block's
  M9: less than the 0.69% and 0.71% that the 1.3 outline leaves.
- **Bumps.** The grid ends in M9 straps as in the 1.3 outline, 6.2 um further
  east (``PDN_M9_OFFSET``), and the drop assumes this bump plan, in the
  block's coordinates:

  .. list-table::
     :header-rows: 1

     * - Item
       - Value
     * - pads
       - 16 um square, flip-chip, wholly on the die
     * - rows
       - four, 40 um apart, centres at y = 10 to 130 um
     * - columns
       - twelve, 23 um apart, centres at x = 17 to 270 um
     * - rails
       - VDD and VSS alternate along a row, and each row starts with the
         other rail (VDD first at x = 17, y = 10 um)
     * - count
       - 24 VDD and 24 VSS bumps
     * - feed
       - every M9 strap of the pad's rail under the pad, along the pad's length

  With these bumps every bank has an M8 strap on a fed M9 strap of each rail
  (``scripts/power_feeds.py``, ``make feeds-check OUTLINE=compact``). The 1.3
  outline's spacing of 25 um leaves five banks fed from distant pads only.
