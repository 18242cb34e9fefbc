Midleton-ME specification
=========================

Midleton-ME estimates motion for the frame-rate converter of a laptop display
driver. Luma enters on the video clock, is reduced to the top two Gray-coded
bit planes and is written to frame memory. Each input frame then gets a
forward and a backward pass over 8x8 blocks on the core clock. For every block
we test eight candidate vectors, refine each over ``LANES`` x 12 positions with
an XOR-and-count lane array, and keep the cheapest position. The backward pass
also flags occlusions against the forward field. The block is one flat level,
``midleton_me``, in ASAP7, in two speed grades on one layout: the base grade at
1.067 GHz and the fast grade at 1.333 GHz (see "Speed grades").

The ports, the record and register formats and the behaviour at resets are in
``interface.rst``. This note defines what a pass computes, how the engine is
built to compute it in time, and how the block is laid out.

Function
--------

A frame has ``W`` x ``H`` blocks (``FRAME_SIZE``; 320 x 200 at 2560 x 1600).
Block ``(bx, by)`` covers pixels ``8bx`` to ``8bx + 7`` of lines ``8by`` to
``8by + 7``. ``C`` is the current frame and ``R`` the reference frame, both as
the two planes of ``interface.rst``. ``F(bx, by)`` is the field vector that
``vec_in`` gives for a block, and ``V(bx, by)`` the winner that this pass has
found for it. Vectors are pairs ``(vx, vy)``.

Matching cost
~~~~~~~~~~~~~

For a block and a vector, the reference block starts at pixel
``(8bx + vx, 8by + vy)``. The cost is

    ``cost = 2 * ones(C9 ^ R9) + ones(C8 ^ R8) + penalty[k]``

over the 64 pixels, where ``C9`` and ``R9`` are the plane-9 bits of the two
blocks, ``C8`` and ``R8`` the plane-8 bits, and ``penalty[k]`` the 6-bit
penalty of the candidate class. This is the truncated Gray-coded metric of
*Truncated Gray-Coded Bit-Plane Matching Based Motion Estimation and its
Hardware Architecture*, Section II, with the two top planes weighted 2:1. The
cost is at most 192 + 63 = 255 and fits eight bits.

A position is valid when its reference block lies inside the frame:
``0 <= 8bx + vx <= 8W - 8`` and ``0 <= 8by + vy <= 8H - 8``.

Candidates
~~~~~~~~~~

Each block has eight candidates, tested in this order:

.. list-table::
   :header-rows: 1

   * - Class ``k``
     - Name
     - Centre before clamping
   * - 0
     - zero
     - ``(0, 0)``
   * - 1
     - left
     - ``V(bx - 1, by)``
   * - 2
     - random left
     - ``V(bx - 1, by) + offset(s[2i])``
   * - 3
     - above
     - ``V(bx, by - 1)``
   * - 4
     - above right
     - ``V(bx + 1, by - 1)``
   * - 5
     - temporal
     - ``T(bx, by)``
   * - 6
     - temporal below
     - ``T(bx, by + 1)``
   * - 7
     - random above right
     - ``V(bx + 1, by - 1) + offset(s[2i + 1])``

A neighbour outside the frame counts as ``(0, 0)``, for ``V`` and ``T`` alike.
``T`` is ``F`` in a forward pass and ``-F`` in a backward pass, because the
backward pass uses this frame's forward field, which points the other way.

``i`` is the block's raster index in the pass (``by * W + bx``). The random
offsets come from a 16-bit Galois LFSR that is loaded with ``SEED`` at the
start of the pass, with ``s[0] = SEED`` and
``s[j + 1] = (s[j] >> 1) ^ (s[j][0] ? 0xB400 : 0)``. The offset of a state
``s`` is ``(sext(s[5:0]), sext(s[8:6]))``, so -32 to 31 pixels across and -4
to 3 down. A seed of 0 gives zero offsets throughout.

Every centre is then clamped, in wide arithmetic, to
``-128 + LANES/2 <= cx <= 128 - LANES/2`` and ``-10 <= cy <= 11``. The search
around a centre covers ``dx`` from ``-LANES/2`` to ``LANES/2 - 1`` and ``dy``
from -6 to 5, so every refined vector ``(cx + dx, cy + dy)`` lies between
-128 and 127 across and between -16 and 16 down. That keeps it in the record's
range and in the reference lines that the store holds.

Winner
~~~~~~

Of all valid positions of all eight candidates, the winner has the least
``cost``. Among equal costs, the position nearer its own candidate's centre
(smaller ``|dx| + |dy|``) wins, then the lower class ``k``, then the lower
``dy``, then the lower ``dx``. With two planes, equal costs are common in flat
areas, and this order keeps the winner on its candidate instead of drifting to
a corner of the window. The zero candidate's centre position is always valid,
so every block has a winner.

Occlusion
~~~~~~~~~

In a backward pass, the winner ``(vx, vy)`` of block ``(bx, by)`` is checked
against the forward vector of the block that it points to,
``(tx, ty) = (floor((8bx + vx + 4) / 8), floor((8by + vy + 4) / 8))``, with
``tx`` clamped to 0 to ``W - 1`` and ``ty`` to 0 to ``H - 1``. With
``(fx, fy) = F(tx, ty)``, the record's ``occluded`` bit is set when
``|vx + fx| + |vy + fy| > THRESHOLD``. In a forward pass the bit is 0.

Output
~~~~~~

Every winner leaves on ``vec_out`` as a record with ``vx``, ``vy``, ``cost``
(penalty included), ``occluded``, ``backward``, ``class``, ``bx`` and ``by``,
and serves as ``V`` for the later blocks of the pass.

The Python model in ``model/`` computes exactly this and is the reference for
the testbench.

Engine
------

The engine runs on ``core_clk``. One block must take at most 128 cycles, so a
2560 x 1600 frame (64,000 blocks) takes 8.2 M cycles a pass. In the base grade
that is 7.7 ms a pass, and both passes take 15.4 ms of the 16.7 ms frame at
60 Hz; in the fast grade 6.1 ms a pass, and both passes take 12.3 ms of the
13.3 ms frame at 75 Hz.

Stores
~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Contents and map
   * - Reference lines
     - 8 x 256x128
     - 48 line slots, line ``y`` in slot ``y mod 48``. Word column ``c`` of
       slot ``s`` is in bank ``(s + c) mod 8`` at address ``5s + c/8``.
   * - Current block row
     - 3 x 256x128
     - two block rows of 8 lines, row parity ``p``: linear address
       ``320p + 40r + c`` over the three banks (bank = address / 256).
   * - Field
     - 1 x 256x128
     - six field rows, row ``y`` in slot ``y mod 6``, eight 16-bit vectors
       (record bits 15:0) to a word at address ``40 * slot + bx / 8``.
   * - Row above
     - 1 x 256x64
     - winners of rows ``by - 1`` and ``by``, row ``y`` in slot ``y mod 2``,
       four vectors to a word at address ``80 * slot + bx / 4``.

The search around any centre reaches lines ``8by - 16`` to ``8by + 23``, which
are 40 lines. The other eight slots fill with the lines for the next block row,
so reference line ``y`` may be written once ``y < 8by + 32``. Two adjacent
words of one line are always in different banks, and eight consecutive lines at
one column are in eight different banks, so eight lines at two columns are read
in two cycles of 1,024 bits.

The SRAMs have no write mask, so the field and row-above stores collect a
whole word of vectors in a register before they write it. A row's last word is
written when the row ends.

Loading
~~~~~~~

A pass starts once 24 reference lines, the first block row of the current frame
and three field rows are loaded (fewer when the frame is smaller). A block row
``by + 1`` starts once the current store holds it, the reference store holds
lines up to ``8by + 31`` and the field store rows up to ``by + 3``, each limited
to the frame. The field store takes rows 0 to 5 freely, and row ``F`` after
that once block row ``F - 4`` has made its last lookup, because row ``F`` is
written over row ``F - 6``. Every input port has a two-word skid buffer with a
registered ``ready``, so the port timing is register to register.

Schedule
~~~~~~~~

The lane array takes one search row of one candidate a cycle, so a candidate
takes 12 cycles and a block 96. The zero candidate goes first, because it
needs nothing from the previous block. The left candidate goes second and must
enter the array no later than 16 cycles after the previous block's last
position. The budget for that loop is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - lane counts
     - 2
   * - penalty and minimum tree
     - 3
   * - running minimum
     - 1
   * - form the candidate and its bank addresses
     - 1
   * - read its first eight rows into the staging window
     - 4
   * - register the data, shift to the window
     - 2
   * - total
     - 13 (to 14 with a bank conflict)

At full rate (no input starved, ``vec_out`` not held) a block takes 96
cycles, against 128.
``STATUS.LOOP_MAX`` records the longest loop measured, and an assertion in the
RTL holds it to 16 on every block that follows its left neighbour without a
stall.

Window aligner
~~~~~~~~~~~~~~

For each candidate the aligner reads 19 lines at two word columns, shifts each
line to the window's first pixel (``8bx + cx - LANES/2``) and keeps an
eight-row window of ``LANES + 7`` pixels in both planes. After the first eight
rows it loads one new line a cycle, so the window steps down one row a cycle
for 12 cycles. A staging window holds the next candidate's first eight rows,
read from the banks that the current candidate's row-by-row reads leave free,
so candidates follow each other without a gap. Fill writes from ``ref_rd`` use
only bank cycles that no read needs.

Lane array and minimum
~~~~~~~~~~~~~~~~~~~~~~

Lane ``l`` compares the current block with the window at pixel offset ``l``,
that is ``dx = l - LANES/2``: 128 XORs, then ``2 * ones(plane 9) + ones(plane
8)``, in two pipeline stages without adder cells. The lanes are then reduced in
a three-stage tree that keeps, for each row, the lane with the least cost,
then the least ``|dx|``, then the lowest lane, and adds the penalty in its last
stage. The plan's three lane stages became two because a third would only have
held the count again, and the first two tree levels fill that cycle instead. The running
minimum compares that lane with the block's best so far on ``cost`` and
``|dx| + |dy|`` and replaces it only when the new pair is smaller, in exactly
one cycle. Candidates and rows arrive in the order of the tie rule, so this
gives the winner defined above. Invalid positions are masked before the tree.

Sizing and RTL freeze
~~~~~~~~~~~~~~~~~~~~~

``LANES`` sets the size of the array. It is planned at 32 and accepted from 24
to 40, and it is chosen at the first synthesis to bring the placed instance
count nearest 48,000 (see ``runs/``).

The RTL is frozen at ``LANES`` = 34, which placed 48,046 instances after
routing. A change to the RTL from here on needs a reason from a report, a
review finding or a failing test, and the outline below stays as it is.
Since the freeze the RTL changed once, for review findings 13 to 16
(``design_review.rst``), which added 102 registers. The layout then placed
50,197 instances, 49.1% of the frozen core (``runs/``, run 13).
Release 1.1 changes the held set of the settings crossing: its clock gate
is closed in a fabric reset and it has no reset of its own (see Clocks,
resets and crossings). It is made as an ECO on the routed layout of
release 1.0, which keeps every other cell, the clock tree and the pins where
they were.

Speed grades
------------

One layout serves two grades, which differ only in their clocks. The layout
is built and repaired to the fast grade, whose constraints bind, and each
grade is signed off on it with a configuration of its own
(``signoff/midleton_me.toml`` for the base grade,
``signoff/midleton_me_fast.toml`` for the fast grade). The functional
constraints (``constraints/midleton_me_func.sdc``) are one file for both: the
Tcl or environment variable ``SPEED_GRADE`` (``base`` or ``fast``) names the
grade, and a file read without it stops. Shift mode is the same in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base grade
     - Fast grade
   * - Panels
     - 2560 x 1600 up to 60 Hz
     - 2560 x 1600 up to 75 Hz
   * - ``core_clk``
     - 937 ps (1.067 GHz)
     - 750 ps (1.333 GHz)
   * - ``vid_clk``
     - 3,749 ps (266.7 MHz)
     - 3,000 ps (333.3 MHz), a quarter of ``core_clk``
   * - ``fabric_clk``
     - 2,500 ps (400 MHz)
     - 2,500 ps (400 MHz)
   * - Setup uncertainty
     - 28.2 ps core, 112.5 ps video, 75 ps fabric
     - the same absolute figures: the PLL's jitter does not shrink with its
       period
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Derates
     - 0.95 / 1.05 on cells and nets; 0.90 / 1.10 on the SRAM cells
     - the same
   * - Port budgets outside the block
     - plane reads 375 ps in, 330 ps ready out; vector in 420 ps; plane write
       and vector out 470 ps; luma 1.5 ns; AHB-Lite 1.25 ns in, 1.1 ns out
     - the same absolute figures: the adjacent controller's and the panel's
       timing does not change with the grade
   * - Scan ports in functional mode (40% of the chain's clock)
     - 375 ps core, 1,500 ps video, 1,000 ps fabric
     - 300 ps core, 1,200 ps video, 1,000 ps fabric
   * - Crossing and raw-reset bounds (one core period)
     - 937 ps
     - 750 ps
   * - Scan shift
     - 100 MHz, 4 ns each way at the ports
     - the same
   * - SRAM power in power and static IR drop
     - 2.5 mW per 256x128 bank, 1.5 mW per 256x64 bank
     - the same
   * - Power and IR corner
     - SS, drop at most 2.5% per rail
     - the same

The SRAM figures are those of the fast grade's access rate: the base grade's
2.0 mW and 1.2 mW at 1.067 GHz, scaled by 1.333 / 1.067. Sign-off charges them
in both grades, so the base grade's power and drop are judged on the larger
figures.

Clocks, resets and crossings
----------------------------

Every register uses a synchronous reset from its domain's two-flop reset
synchronizer, because the ASAP7 scan flip-flops have no asynchronous reset.
The fabric side's held settings set is the exception (see below): it keeps its
value in a fabric reset and is unknown after power-up or scan until the first
set after the reset loads it, which nothing reads before the request rises.
Each synchronizer holds its domain in reset from the second edge that samples
the port low to the later of the second edge after the port rises and the
34th (core), 10th (video) or 14th (fabric) edge, counted from the first that
samples the port low in the pulse that put the domain into reset. A single
short pulse therefore gives exactly 32 core, 8 video or 12 fabric cycles in
reset: 30 ns in the base grade, and at least 24 ns in
the fast grade, whose core and video cycles are shorter. The cycles are
counted in a thermometer register without a reset, which becomes known by
shifting ones in while the domain is in reset. From power-up the stretch is
therefore certain only once the port has been held low for the whole count,
and a power-up reset must be at least that long on each port (*Midleton-ME
interface*, Clocks and resets). The register is cleared only while the domain
is out of reset, so a further pulse whose first low sample comes before the
edge at which the domain would leave reset does not restart the count: the domain then leaves
reset at the later of the second edge after that pulse's rise and the end of
the running count. The slowest receiver of a
reset notice is the video side, at 3.749 ns in the base grade and 3.0 ns in
the fast grade, which samples a level through two flops within three of its
cycles (11.2 ns and 9.0 ns), so a reset of the core seen by the video side
clears the FIFO write pointer, and is seen back by the core, well inside the
core's 30 ns or 24 ns. Without the stretch a two-cycle core reset (1.9 ns, or
1.5 ns in the fast grade) can fall between two fabric or video edges, and the
fabric side then never resends the settings.

The crossings are the luma FIFO (Gray pointers through two-flop synchronizers,
data words qualified by them), the settings handshake from the fabric to the
core and the status handshake back, the event pulses (toggle synchronizers)
and the reset notices. Each crossing is bounded to one core period by a
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

The FIFO read pointer is cleared in a core reset only once the write side is
seen holding, so that the two pointers never disagree while the write side
still writes. After the reset the read side finds the FIFO empty.

Every register bank with an enable is clock-gated through the wrapper
``mme_clock_gate`` (an ASAP7 ``ICG`` cell, test enable on ``scan_en``), and
every gate's enable includes its domain's synchronized reset so that reset
reaches the gated registers. The one exception is the fabric side's held
settings set, whose gate is closed in a fabric reset. The set must stay
unchanged from its request until the core's acknowledge, and the core may
still be capturing it when the fabric reset arrives. The held set therefore
keeps its value through the reset and is loaded only when the next set starts.

Scan uses muxed-D flip-flops (``SDFH``, output ``QN``), 16 chains (14 core,
one video, one fabric). No chain crosses a domain or ends on a synchronizer's
first stage. The flip-flops are swapped after the floorplan and stitched by
location after the first global placement.

Floorplan
---------

The floorplan follows the data flow from the north edge, where the frame
memory controller sits, down to the minimum tree.

- The core is sized for 46% utilization in a 3:2 rectangle, from the frozen
  netlist's measured area. The layout flow measures 23,879.8 um2 of cells and
  macros (17,199 um2 of it the 13 macros), so the core needs 51,912 um2, which
  is 279.0 x 186.0 um at 3:2. Snapped to the 0.054 um sites and 0.27 um rows
  the core is 278.964 x 185.760 um (51,820 um2, 1.502:1) at (2.052, 2.160),
  and the die is 283.043 x 190.038 um with a 2 um margin. This outline is fixed
  in the flow (``DIE_AREA`` and ``CORE_AREA``).
- The fuse bank owns the southwest corner: 18% of the core width by 22% of its
  height (about 50 x 41 um). It carries a hard placement blockage and routing
  obstructions on M1 to M4, and the rows and rails are cut back to its edge.
- Eleven 256x128 banks stand in one row under a 10.8 um strip of standard
  cells at the north edge, which holds the stream port registers. The three
  current-row banks are at the west end and the eight reference banks in the
  middle, over the window aligner. Banks pair back to back in mirrored
  orientations (N beside FN), so that the pins of two banks face each shared
  channel. Channels are 14.04 um wide, the least width at which their rows get
  taps, because rows run right up to the banks' sides.
- The field bank and the row-above bank stand at the east edge under the row,
  with their pins toward the candidate unit.
- Stream pins are on the north edge over the logic that uses them, luma on the
  west edge above the keep-out, and AHB-Lite and scan on the south edge east
  of it.

Power grid
----------

- Follow-pin rails on M1 and M2 feed the rows.
- M9 straps (2 um wide, the widest that the M9 rules allow, VDD and VSS pairs
  at a 10.8 um pitch, 26 a rail) run north to south from die edge to die edge.
  They come down to the rails in single-cut stacks, which leave M3 to M7 to
  the signals. The first VSS strap is centred 5.32 um from the west edge of
  the die, an offset chosen together with the bump columns below.
- Over the standard cells, M8 straps 0.1 um wide run east to west in every gap
  between two rails, alternating VDD and VSS. Each meets every M9 strap of its
  net in a via array at a 0.114 um cut pitch, so the two layers form one mesh
  for each rail and a bump's current spreads both ways. A wider M8 strap would cover
  whole rails and cut them off from M9, because their stacks cannot pass a
  strap of the other net.
- Over the banks, where there are no rails, M8 straps are 1.6 um wide at half
  the M9 pitch, with full arrays to M9. Stacked vias of four cuts join them to
  the banks' M4 supply bars at the middle of each bank, two to a strap. Over
  the row-above bank the straps are 1.68 um wide at 5.376 um, seven times the
  bar pitch, so each lies over three bars of its net and has three stacks.
- Signals use M1 to M7 only.
- The chip feeds the block from flip-chip bumps with 16 um pads, in five rows
  40 um apart from y = 10 um. Along a row VDD and VSS bumps alternate 25 um
  apart in 11 columns from x = 14 um, and each row starts with the other rail.
  Each rail thus has a bump every 50 um along a row and every 80 um down a
  column, and the nearest bump of the same rail is 47 um away. That gives 28
  VDD and 27 VSS bumps, 9 um apart along a row and 24 um apart between rows,
  all wholly on the die.
- We use rows 40 um apart, the bottom of the 40 to 50 um range, because every
  bank needs a feed point of each rail over it. The rows at 90, 130 and 170 um
  put one rail at the middle and the other at both ends of each bank in the
  long row, and the rows at 10 and 50 um reach the field and row-above banks.
  With the M9 offset above, all thirteen banks have a strap of each rail under
  a pad. The row-above bank is only 42 um tall, so one rail still reaches it
  from the row above alone, which is why it has the extra stacks.
- A pad meets every M9 strap of its rail whose centre line lies under it,
  through vias along the pad's whole 16 um length, so each such strap is fed
  along that length, at one point per strap width.
  ``scripts/power_feeds.py`` writes these feed points into
  ``signoff/midleton_me.feeds.toml`` from the final DEF.
- Static IR drop is held to 2.5% of the supply on each rail, with 2.5 mW for
  each 256x128 bank and 1.5 mW for the 256x64 bank added to the simulated
  power of the cells: the banks' 2.0 mW and 1.2 mW at 1.067 GHz, scaled with
  the access rate to the fast grade's 1.333 GHz (see "Speed grades"). The
  chip level must leave its own share of drop beside this block's.

Clock tree
----------

- Each clock has its own tree of ``BUFx12`` and ``BUFx12f`` LVT buffers, built
  for 30 ps of skew, with clock wires estimated on M5.
- The SRAM clock pins are taken off the tree before it is built and fed from
  taps of their own after it, so that each bank is clocked ahead of the
  registers that drive it. That meets most of the 50 ps SRAM hold without
  delay cells, which the approved list lacks. Each tap is a ``BUFx12`` beside
  the bank, which loads the tree half as much as a ``BUFx12f``, and the
  search for its tree net widens from 80 um to 160 and 400 um until a net
  brings the bank within 8 ps of its aim.
- The taps still load the tree nets that feed them. Each clock gate whose
  registers then arrive more than 12 ps after the clock's mean moves its
  clock input one level up the tree, if that brings them nearer the mean, so
  that port registers stay within 5% of the period of the mean arrival.
- A clock gate whose enable an input port drives is split before the tree
  into copies of the same cell, enable and test enable, each clocking at most
  32 registers that lie together. Its clock then leads its registers by a
  small subtree, not by one of 70 to 134 registers, which the port's budget
  could not give in the fast grade. After the tree such gates take the plain
  cell form (the ``DC`` forms need 30 to 45 ps more enable setup).
- In shift mode the three clocks run in phase, so the fabric and video roots
  are padded to the core tree's mean arrival.
- ``scan_en`` is buffered and timed like data, and the scan ports in shift mode
  are held to 4 ns each way.
- In functional mode ``scan_en`` is held at 0, and ``scan_in`` and
  ``scan_out`` keep 40% of their chain's clock period outside the block, the
  share that shift mode gives them: 375 ps of ``core_clk`` for chains 0 to 13
  (300 ps in the fast grade), 1.5 ns of ``vid_clk`` for chain 14 (1.2 ns in the
  fast grade) and 1.0 ns of ``fabric_clk`` for chain 15,
  with a minimum of 0. The chip level must meet those budgets on the scan
  ports in both modes, because a functional-mode timing run sees the scan
  paths as ordinary port paths.

Compact outline
---------------

A derivative of the block for a smaller chip: the same RTL, netlist, ports,
banks and constraints in a die of at most 43,000 um2, 80% of the 1.3
outline's 53,788.9 um2, signed off in both speed grades. The 1.3 outline
stays as it is, and the compact outline is a second layout beside it
(``flow/compact.mk``, built with ``make OUTLINE=compact``; sign-off
configurations ``signoff/midleton_me_compact.toml`` for the base grade and
``signoff/midleton_me_compact_fast.toml`` for the fast grade, each with a goal
of at most 43,000 um2 of die).

Requirements of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Die area at most 43,000 um2, with an aspect ratio between 3:2 and 2:1
  chosen from the macro arrangement.
- The fuse keep-out keeps its physical size in the 1.3 layout: 50.22 x
  40.99 um inside the core, in the southwest corner with the die margin, free
  of cells and of M1 to M4.
- Memory streams on the north edge, luma on the west edge above the
  keep-out, AHB-Lite and scan on the south edge east of it. Signals on M1 to
  M7, supply on M8 and M9.
- The same 13 banks, RTL and fast-grade netlist; both grades with the
  constraints, port budgets and uncertainties of the 1.3 outline.
- Static IR drop at most 2.5% per rail at SS with the banks at 2.5 and
  1.5 mW; SLVT at most 32%; no instance off the approved list; at most 1,500
  hold buffers, with no padding.

Sizes from the data flow
~~~~~~~~~~~~~~~~~~~~~~~~

The tall banks (256x128, 16.72 x 84 um) decide the outline. At the 3:2
limit a 43,000 um2 die has a core about 250 x 165 um; at 2:1 about
289 x 142 um. Two rows of tall banks under the 10.8 um stream strip need
10.8 + 84 + 2 + 84 = 180.8 um of core height, more than either, so all
twelve tall banks stand in one north row, and only the 42 um row-above bank
fits under it. Each bank has its pins on one side edge (M4), so two banks
face each channel and twelve banks need six channels. At the 1.3 channel
width of 14.04 um the row is 12 x 16.72 + 6 x 14.04 = 284.88 um wide.
The channels hold no rows in either outline (the 3_place DEF of both has no
row between two banks of the north row): they carry the banks' pins to the
logic below and are routing only.

The outline is therefore as wide as the row and as tall as the area allows:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 outline
     - Compact outline
   * - Die
     - 283.043 x 190.038 um, 53,788.9 um2
     - 288.983 x 148.458 um, 42,902.0 um2 (1.947:1)
   * - Core
     - 278.964 x 185.760 um, 51,820.4 um2
     - 284.904 x 144.180 um (5,276 sites by 534 rows), 41,077.1 um2
   * - Margin (west, south, east, north)
     - 2.052, 2.160, 2.027, 2.118 um
     - the same
   * - Banks
     - 17,556 um2, 33.9% of the core
     - 17,556 um2, 42.7% of the core
   * - Fuse keep-out inside the core
     - 50.22 x 40.99 um, 2,058.5 um2
     - the same
   * - Channels (routing only)
     - 6 x 14.04 x 84 um
     - 6 x 14.04 x 84 um, 7,076 um2
   * - North strip over the row
     - 278.964 x 10.8 um, 3,013 um2
     - 284.904 x 10.8 um, 3,077 um2
   * - Region under the row, less keep-out and banks
     - about 21,200 um2 (91 um tall)
     - 284.904 x 49.392 um less the keep-out and the row-above bank:
       11,311 um2
   * - Cells and taps at the floorplan
     - about 7,050 um2 (47.5% with the banks)
     - 7,049 um2
   * - Cells after repair
     - 7,580.6 um2 (release 1.3)
     - about 7,700 um2 expected (1.3's growth of 7.5% over the floorplan)
   * - Utilization at the floorplan (cells, taps and banks over the core)
     - 47.5%
     - 59.9% (checked by ``scripts/check_floorplan.tcl`` within 2 points)

Expected density by region: the north strip holds the stream port
registers and their skid buffers, 1,000 to 1,400 um2 (up to 45% of the
strip); the region under the row holds the rest, about 5,700 um2 at the
floorplan and 6,300 um2 after repair, 50 to 56% of its 11,311 um2. The 1.3
layout's placement held 6,926 um2 in its region of about 21,200 um2, 33%.
The channels and the keep-out hold no cells.

Macro arrangement
~~~~~~~~~~~~~~~~~

- North row, west to east: current banks 0 (FN) and 1 (N) facing a shared
  channel; current bank 2 (FN) facing reference bank 0 (N); reference banks
  1 to 6 in three facing pairs (FN, N); reference bank 7 (FN) facing the
  field bank (N) at the east end. The row's top is 10.8 um under the core's
  north edge, as in the 1.3 outline, and the row stands at x = 2.052 to
  286.932 um, y = 51.552 to 135.552 um.
- The row-above bank (16.72 x 42 um) stands N in the southeast corner, its
  pins west toward the candidate unit, which lies between it and the field
  bank's channel mouth (x = 256.2 to 270.2 um), under the vector ports.
- Each bank's pins face a channel whose mouth opens onto the logic that
  reads it: the current banks' onto the current buffer and the lanes, the
  reference banks' onto the window aligner and the lanes, which sit in the
  region under the reference banks (x = 66 to 270 um, 49.4 um tall, against
  190 x 91 um in the 1.3 outline). The bank-to-aligner bus (1,024 bits a
  cycle) leaves the four channels of the reference banks at their mouths and
  runs south into that region.
- A first arrangement (field bank beside current bank 2, row-above bank
  against the keep-out) drew the candidate unit and the vector output to the
  west, 140 um from the vector ports, and is recorded in
  ``runs/26_compact_outline.rst``.

Pin plan
~~~~~~~~

The pins are placed by interface over the logic that uses them, each
interface's pins together, in order, two tracks (0.096 um) apart, on its
edge: memory streams, ``core_clk`` and ``core_rst_n`` on the north edge
(M5); luma, ``vid_clk`` and ``vid_rst_n`` on the west edge (M4) between the
keep-out (43.146 um) and the bank row (51.552 um); AHB-Lite, ``fabric_clk``,
``fabric_rst_n`` and scan on the south edge (M5) between the keep-out
(52.272 um) and the row-above bank (270.236 um). ``flow/pin_constraints.tcl``
finds the keep-out and the banks by query, and ``make pin-plan
OUTLINE=compact`` writes the placed pins as ``flow/pins_compact.tcl``, which
the compact flow then holds fixed. The plan's pins and edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer, pitch
     - Span
     - Edge length
   * - North: plane reads, plane write, vector in and out, ``core_clk``, ``core_rst_n``
     - 547
     - M5, 0.096 um
     - five interface groups between x = 59.0 and 259.7 um
     - 288.983 um
   * - West: luma, ``vid_clk``, ``vid_rst_n``
     - 15
     - M4, 0.096 um
     - y = 44.17 to 45.52 um
     - 148.458 um, of which 8.4 um is free of the keep-out and the row
   * - South: AHB-Lite, ``fabric_clk``, ``fabric_rst_n``, scan
     - 122
     - M5, 0.096 um
     - x = 185.7 to 219.2 um
     - 288.983 um, of which 218 um lies between the keep-out and the
       row-above bank

The 547 north pins need 52.5 um of the 288.983 um edge at that pitch, the
122 south pins 11.7 um.

Power grid
~~~~~~~~~~

- The straps of the 1.3 outline (``flow/pdn.tcl``) hold: M9 VDD and VSS
  pairs at 10.8 um, M8 between every two rails over the cells and 1.6 um
  straps over the banks, and the 1.68 um straps over the row-above bank.
- Every bank needs, for each rail, an M9 strap that a pad of that rail
  feeds and that crosses the bank's M8 straps. With the 1.3 outline's bumps
  (25 um apart) and M9 offset, five banks' VDD straps meet no fed strap in
  this arrangement, and no start of the columns and no strap offset feeds
  more than 11 of the 13 banks on both rails at that spacing.
- The compact die's bumps therefore stand 23 um apart along a row, from
  x = 17 um, in four rows 40 um apart from y = 10 um (the top row at 130 um),
  VDD and VSS alternating and each row starting with the other rail, with
  16 um pads: 24 VDD and 24 VSS bumps, all wholly on the die. The M9 straps
  stand 6.2 um further east than in the 1.3 outline (``PDN_M9_OFFSET`` =
  9.468 um). Column starts from 16 to 19.5 um and offsets from 6.0 to 6.6 um
  all feed every bank on both rails; the plan takes the middle of each.
  ``scripts/power_feeds.py`` checks every bank on the final DEF and fails a
  bank whose straps of a rail meet no fed M9 strap.
- The rows at 50, 90 and 130 um fall at the bottom, the middle and the top
  of the bank row (51.6 to 135.6 um); the row-above bank (2.16 to 44.16 um)
  lies under the row at 10 um.
- Drop budget: the 1.3 layout dropped 1.81% (VDD) and 1.79% (VSS) in the
  fast grade with 28 and 27 bumps. The compact die draws the same current
  through 24 bumps a rail, 17% more for each VDD bump, and the banks draw
  81.2 of its 104.8 mW. With every bank fed from a pad over it, the plan
  expects about 2.1% on each rail, within the 2.5% limit.

Clock gates and hold in the compact outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The clock tree, the SRAM taps and the gate moves of "Clock tree" hold, with
  two changes for the fast grade's port paths. A clock gate whose enable an
  input port drives is split into copies of at most 12 registers (32 in the
  1.3 outline), so that most copies drive their registers with no buffer
  under them. A gate moves up the tree only onto a net of at most 12 loads,
  since each move loads the net above and its slew adds to the setup of
  every gate on it.
- The repairs ask the data inputs for 2 ps of hold slack above the 11 ps
  margin, since the flow's extraction reads those paths up to 6.9 ps
  optimistic against sign-off's. The functional constraints take this as a
  flow-only setting (``input_hold_extra``); sign-off reads them without it.
- The setup margin of the global-route repair (17 ps) and the crossings'
  extra hold uncertainty by clock pair hold: measured again on the compact
  layout, the errors that they cover are at most 13.5 ps and 9.5 ps
  (``runs/26_compact_outline.rst``).
- The global-route repair changes only the cells of the paths that miss its
  margin. About 400 endpoints, most on the aligner's longer bank bus, start
  short of it here, and sizing every cell of the design together to close
  them took SLVT to 42.8% of the instances, over the 32% limit; repairing the
  failing paths alone leaves 15.2% (``GRT_REPAIR_FAILING_PATHS_ONLY`` in
  ``flow/compact.mk``; the 1.3 outline leaves it unset).
