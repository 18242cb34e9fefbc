Integration notes
=================

Midleton-ME is delivered as one hard block, ``midleton_me``, with its routed
database, GDS, LEF, Liberty, netlist, parasitics and the constraints of both
modes, which ``make handoff`` writes into ``build/handoff``. These notes cover
what the chip level must provide around it.

- The Liberty models come one corner at a time, slow and fast, for the
  functional mode, with a slow model of the shift mode beside them. They
  drive the inputs ideally, so the chip level adds its own drivers. They leave
  out the exceptions given with ``-through`` or ``-to``. Of those, only the
  ones on ``scan_en`` reach a port, so the models time ``scan_en`` against
  every clock, which is tighter than the block needs.
- The abstract LEF has the pins on M4 and M5 and the M9 supply straps as pins
  of ``VDD`` and ``VSS``.

Clocks and resets
-----------------

- ``core_clk`` comes from the block's own PLL at 1.067 GHz, four times the
  266.7 MHz ``vid_clk``. ``fabric_clk`` is the 400 MHz fabric clock. We treat
  all three as asynchronous, so no phase relation is needed between them.
- Every clock must run while its reset is low, because every register has a
  synchronous reset from a two-flop synchronizer.
- A reset pulse of any length that reaches a domain's logic holds that
  domain in reset for at least 30 ns, so the other domains always see it. A
  pulse shorter than one clock period may be missed and then resets nothing.
- In shift mode every clock runs at 100 MHz and the tester drives the three
  clocks in phase. ``scan_en`` must be low in functional mode.

Streams
-------

- The five streams face the adjacent frame-memory controller on the north
  edge. Their budgets count from the mean clock arrival at the block's port
  registers (375 ps in and 330 ps out on the plane reads, 420 ps on
  ``vec_in``, 470 ps on ``plane_wr`` and ``vec_out``).
- ``ready`` never depends on ``valid`` in the same cycle, and every stream port
  is registered inside the block.
- A pass needs the three inputs of ``interface.rst`` in order. The controller
  sends the plane words of the current and reference frames with ``sof`` and
  the same ``bwd`` bit on both, and the forward field on ``vec_in``. It numbers
  the passes modulo 16 on all three inputs, so that the block can bring them
  back to one pass after a core reset. For the
  first forward pass after start-up a field of zero records serves.

Registers and interrupts
------------------------

- The AHB-Lite slave answers with zero wait states and 32-bit accesses only.
  Software writes ``FRAME_SIZE``, the penalties, the threshold and the seed,
  then sets ``CTRL.ENABLE``. Changes take effect at the next pass.
- ``ahb_irq`` is a level, high while an enabled ``EVENTS`` bit is set. Software
  clears the bits by writing 1.

Placement at the chip level
---------------------------

- The fuse bank for panel trim owns the southwest corner of the block. The
  block keeps that corner free of cells and of M1 to M4.
- Luma pins are on the west edge above the keep-out, the AHB-Lite and scan
  pins on the south edge east of it, and the stream pins on the north edge.
- Signals use M1 to M7. The supply straps are on M8 (horizontal) and M9
  (vertical), and the chip's grid connects to the M9 straps.
