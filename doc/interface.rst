Midleton-ME interface
=====================

Midleton-ME has five streams on the core clock, one pixel input on the video
clock, an AHB-Lite slave on the fabric clock and sixteen scan chains. This
note gives what is seen at those ports and in the registers, in enough detail
to verify the block from its pins.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Base grade
     - Fast grade
     - Domain
   * - ``core_clk``
     - 1.067 GHz (937 ps)
     - 1.333 GHz (750 ps)
     - engine, stream ports, FIFO read side, core copy of the settings
   * - ``vid_clk``
     - 266.7 MHz (3,749 ps)
     - 333.3 MHz (3,000 ps)
     - plane generator, FIFO write side
   * - ``fabric_clk``
     - 400 MHz (2,500 ps)
     - 400 MHz (2,500 ps)
     - AHB-Lite slave, register file

The three clocks are asynchronous to each other. Each reset port
(``core_rst_n``, ``vid_rst_n``, ``fabric_rst_n``) is an asynchronous,
active-low input that is synchronized to its own clock by two flip-flops.
In what follows, "edge n after the fall" counts rising edges of the domain's
own clock from the first one that samples the reset port low (edge 1).

The logic of a domain is in reset from edge 2. Past power-up (see below), the
stretch is counted from the pulse that put the logic into reset: the logic
leaves reset at the later of the second rising edge after the port rises and
edge 34 of ``core_clk``, edge 10 of ``vid_clk`` or edge 14 of ``fabric_clk``
after that pulse's fall, so a single short pulse on the port holds the logic
in reset for exactly 32 ``core_clk``, 8 ``vid_clk`` or 12 ``fabric_clk``
cycles. That is 30 ns in the base grade, and in the fast grade 24 ns in the
core and video domains and 30 ns in the fabric domain. A further pulse whose
edge 1 comes while the logic is still in reset, before the edge at which it
would leave, does not restart the count. The logic then leaves reset at the
later of the second edge after that pulse's rise and the end of the running
count, which can be up to 31 ``core_clk``, 7 ``vid_clk`` or 11 ``fabric_clk``
cycles sooner than a count from that pulse would give. A pulse whose edge 1
comes at or after the edge at which the logic would leave reset begins a new
reset with a new count. The other domains see every reset that reaches the
logic, because none of them needs more than three of its own cycles to sample
a level through its synchronizer. A pulse on the port that is shorter than one
clock period may be missed altogether, and then no logic is reset. The clocks
must run during reset.

The stretch is counted by a register without a reset, which is known only
once the domain has been in reset for the count. From power-up the stretch is
therefore certain only once the port has been held low for 32 ``core_clk``,
8 ``vid_clk`` and 12 ``fabric_clk`` cycles, and a shorter pulse can release
the logic as early as the second edge after the port rises. A power-up reset
must hold each port low for at least that long. Every reset that begins after
the logic has once left reset is stretched.

Stream convention
-----------------

Every stream uses ``valid`` and ``ready``. A word is transferred on a rising
edge of ``core_clk`` where both are high. Once ``valid`` is high it stays high,
with the word unchanged, until the word is transferred. ``ready`` may rise and
fall at any time and never depends on ``valid`` in the same cycle. The ``sof``
sideband marks the first word of a frame or pass.

No input stream accepts a transfer while the logic behind it is in reset: the
``ready`` outputs are low from edge 2 after ``core_rst_n`` falls, and they stay
low until at least the second edge after it rises. A word transferred at edge 2
or before is taken and then lost with the rest of the core state. The two
output streams withdraw a waiting word in a core reset: ``vec_out_valid`` and
``plane_wr_valid`` are low from edge 2, together with the readies, and still
high in the cycle that ends at edge 2. A word that is still waiting after
edge 2 is dropped. A word transferred at edge 2 or before is delivered. On
``plane_wr`` no later word of the frame that the reset cuts follows.

Ports
-----

Every input is sampled at the rising edge of its clock. Every output is driven
from registers of its own clock, at most through a gate with the domain's
synchronized reset, so it changes only after a rising edge of that clock, and
no path runs from an input to an output without a register. The last column
gives the value of an output while its domain is in reset, from the edge given
above (for the AHB outputs, from edge 2 after ``fabric_rst_n`` falls, with
``ahb_irq`` low from edge 3).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
     - In reset
   * - ``core_clk``, ``vid_clk``, ``fabric_clk``
     - in
     - 1
     -
     - clocks (see Clocks and resets)
     -
   * - ``core_rst_n``, ``vid_rst_n``, ``fabric_rst_n``
     - in
     - 1
     - own clock
     - asynchronous resets, active low
     -
   * - ``cur_rd_valid``
     - in
     - 1
     - core
     - current-frame plane word valid
     -
   * - ``cur_rd_ready``
     - out
     - 1
     - core
     - current-frame plane word ready
     - 0
   * - ``cur_rd_data``
     - in
     - 128
     - core
     - plane word (see Plane words)
     -
   * - ``cur_rd_sof``
     - in
     - 1
     - core
     - first word of a pass
     -
   * - ``cur_rd_bwd``
     - in
     - 1
     - core
     - pass direction, read with ``sof`` (1 = backward)
     -
   * - ``cur_rd_pass``
     - in
     - 4
     - core
     - pass number, read with ``sof``
     -
   * - ``ref_rd_valid``, ``ref_rd_data``, ``ref_rd_sof``, ``ref_rd_bwd``,
       ``ref_rd_pass``
     - in
     - 1, 128, 1, 1, 4
     - core
     - reference-frame plane words, as on ``cur_rd``
     -
   * - ``ref_rd_ready``
     - out
     - 1
     - core
     - reference-frame plane word ready
     - 0
   * - ``plane_wr_valid``
     - out
     - 1
     - core
     - plane word to frame memory valid
     - 0 from edge 2
   * - ``plane_wr_ready``
     - in
     - 1
     - core
     - plane word ready
     -
   * - ``plane_wr_data``
     - out
     - 128
     - core
     - plane word
     - 0 from edge 3
   * - ``plane_wr_sof``
     - out
     - 1
     - core
     - first word of a frame
     - 0 from edge 3
   * - ``vec_in_valid``
     - in
     - 1
     - core
     - forward field record valid
     -
   * - ``vec_in_ready``
     - out
     - 1
     - core
     - forward field record ready
     - 0
   * - ``vec_in_data``
     - in
     - 64
     - core
     - vector record, bits 15:0 used
     -
   * - ``vec_in_sof``
     - in
     - 1
     - core
     - first record of a pass
     -
   * - ``vec_in_pass``
     - in
     - 4
     - core
     - pass number, read with ``sof``
     -
   * - ``vec_out_valid``
     - out
     - 1
     - core
     - result record to the interpolator valid
     - 0
   * - ``vec_out_ready``
     - in
     - 1
     - core
     - result record ready
     -
   * - ``vec_out_data``
     - out
     - 64
     - core
     - vector record
     - 0 from edge 3
   * - ``vec_out_sof``
     - out
     - 1
     - core
     - first record of a pass
     - 0 from edge 3
   * - ``vec_out_pass``
     - out
     - 4
     - core
     - pass number of the pass, with every record
     - 0 from edge 3
   * - ``luma_valid``
     - in
     - 1
     - video
     - pixel valid, no ready
     -
   * - ``luma_data``
     - in
     - 10
     - video
     - luma sample, bits 9:8 used
     -
   * - ``luma_sof``
     - in
     - 1
     - video
     - first pixel of a frame, read with ``luma_valid``
     -
   * - ``luma_eol``
     - in
     - 1
     - video
     - last pixel of a line, read with ``luma_valid``
     -
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - fabric
     - AHB-Lite slave select, write, bus ready
     -
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - address, bits 11:2 decoded
     -
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - transfer type, bit 1 read (NONSEQ and SEQ start a transfer)
     -
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - transfer size, not read
     -
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - write data, bits 29:0 read
     -
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - transfer done, low only in the first cycle of an ERROR response
     - 1
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 1 = ERROR, in the two cycles of an ERROR response
     - 0
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - read data, 0 outside the data phase of a read
     - 0
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - interrupt, active high, level
     - 0
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable, low in functional mode
     -
   * - ``scan_in``
     - in
     - 16
     - all
     - chain inputs
     -
   * - ``scan_out``
     - out
     - 16
     - all
     - chain outputs, 0 in the RTL
     - 0

The ports get this share of their clock period outside the block, counted from
the clock at the port registers. The rest of the period belongs to the block.

.. list-table::
   :header-rows: 1

   * - Ports
     - Inputs
     - Outputs
   * - ``cur_rd``, ``ref_rd``
     - 375 ps
     - 330 ps
   * - ``vec_in``
     - 420 ps
     - 420 ps
   * - ``plane_wr``, ``vec_out``
     - 470 ps
     - 470 ps
   * - ``luma``
     - 1.5 ns
     -
   * - AHB-Lite
     - 1.25 ns
     - 1.1 ns

Plane words
-----------

A plane word carries 64 horizontally adjacent pixels of one line in the top
two Gray-coded planes. Bit ``i`` (0 to 63) is plane 8 of pixel ``64c + i`` and
bit ``64 + i`` is plane 9 of the same pixel, where ``c`` is the word's column.
For a luma sample ``a``, plane 9 is ``a[9]`` and plane 8 is ``a[8] ^ a[9]``,
as in the Gray code of *Truncated Gray-Coded Bit-Plane Matching Based Motion
Estimation and its Hardware Architecture*, Section II.

A frame of ``W`` by ``H`` blocks is ``8H`` lines of ``P = ceil(W / 8)`` words,
sent line by line from the top, each line from column 0. Pixels at or beyond
``8W`` in the last word of a line are ignored by the engine.

Vector record
-------------

One 64-bit record per block, in raster order, on ``vec_in`` and ``vec_out``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - ``vx``
     - horizontal vector, two's complement, -128 to 127
   * - 15:8
     - ``vy``
     - vertical vector, two's complement, -16 to 16 on output
   * - 23:16
     - ``cost``
     - winner's matching cost plus its class penalty
   * - 24
     - ``occluded``
     - set in a backward pass when the vector fails the occlusion test
   * - 25
     - ``backward``
     - direction of the pass that produced the record
   * - 28:26
     - ``class``
     - candidate class of the winner (0 to 7, see the specification)
   * - 31:29
     - reserved
     - 0
   * - 40:32
     - ``bx``
     - block column
   * - 47:41
     - reserved
     - 0
   * - 55:48
     - ``by``
     - block row
   * - 63:56
     - reserved
     - 0

On ``vec_in`` only bits 15:0 are read. Any 8-bit values are accepted there,
because every candidate centre is clamped before use.

Passes
------

A pass reads one current frame, one reference frame and one forward field, and
writes one record per block. It is made of these transfers, each in order:

- ``8H * P`` words on ``cur_rd`` and the same number on ``ref_rd``,
- ``W * H`` records on ``vec_in``,
- ``W * H`` records on ``vec_out``.

The first word or record of each input carries ``sof`` and the pass number
(``cur_rd_pass``, ``ref_rd_pass``, ``vec_in_pass``). The source numbers the
passes in order, modulo 16, with one number for all three inputs of a pass,
and each forward or backward pass gets a number of its own. The number is read
only on a ``sof`` word.

While no pass is running and the core holds settings with ``ENABLE`` set,
each input stream accepts and drops words until its next word carries ``sof``,
and then holds that word (``ready`` low) until all three inputs hold a ``sof``
word. The core then compares the three pass numbers, in the ``core_clk``
cycle after the last of the three ``sof`` words is transferred, or after a set
with ``ENABLE`` reaches the core copy if that comes later. A pass that starts
begins at the edge that ends that cycle and takes the core copy of the
settings there. The outcome of the comparison is as follows:

- If they are equal and ``cur_rd_bwd`` equals ``ref_rd_bwd``, the pass starts
  and its direction is that bit.
- If they are equal and the ``bwd`` bits differ, the three ``sof`` words are
  dropped, the ``DIRECTION_MISMATCH`` event is set and the search for ``sof``
  begins again on all three inputs.
- If they differ, each number is read as an offset from ``cur_rd_pass``,
  ``(n - cur_rd_pass) mod 16`` taken as a signed value from -8 to 7, with 0
  for ``cur_rd`` itself. Every input whose offset is below the largest of the
  three drops its ``sof`` word and searches for its next one, while the inputs
  at the largest offset keep holding theirs. ``PASS_MISMATCH`` is set.

This brings inputs that have slipped apart, for example by a core reset that
came after one input had delivered its ``sof`` word and before another had,
back to the same pass. Inputs up to seven passes apart meet at the pass of the
input that is furthest ahead, and the passes before it are skipped. While
``ENABLE`` is clear, or before the core has received settings since its own
reset, the input streams do not accept words. Words that they took before
``ENABLE`` was cleared stay in their buffers, held ``sof`` words included,
and the search goes on with them once ``ENABLE`` is set again.

During a pass each input accepts exactly its count of words. A ``sof`` bit on
any other word of the pass is read as data and sets the ``FRAMING`` event.
Once an input has delivered its count it accepts nothing more until the pass
ends. The pass ends when its last record has been transferred on ``vec_out``,
which sets ``PASS_DONE``. The first record of a pass carries ``vec_out_sof``,
and every record carries the pass number on ``vec_out_pass``.

The settings (``FRAME_SIZE``, ``PENALTY_LO``, ``PENALTY_HI``, ``OCCLUSION``,
``SEED``) are taken from the core's copy in the cycle in which the pass
starts, and they hold for the whole pass. ``ENABLE`` is only looked at between
passes, so clearing it lets the running pass finish.

The engine buffers inputs ahead of need and stalls without loss when an input
is starved or ``vec_out`` is held. Records leave in raster order whatever the
stalls.

The field store holds six field rows. ``vec_in`` takes the records of the
first six rows of a pass without waiting for any block. Row ``F`` from 6 on
takes the place of row ``F - 6``, so its records are taken only once block row
``F - 4``, the last to look up row ``F - 6``, has made its last lookup. With
``vec_out`` held from the start of a pass and no block row complete, the
engine therefore takes exactly ``6W + 2`` records on ``vec_in``: six rows into
the store and two in the input buffer (all ``W * H`` when ``H`` is below 6).

The stores bound how far any input runs ahead of the others in the same way:
the current store holds two block rows, and the reference store takes lines
up to ``8by + 31``. The source must therefore feed the three inputs together.
If one input stops after its ``sof`` word and one more word while the other
two are offered freely, the engine takes ``16P + 2`` words on ``cur_rd``,
``32P + 2`` words on ``ref_rd`` and ``6W + 2`` records on ``vec_in``, each
counting the two words of its input buffer and limited to the pass's count in
a smaller frame, and then waits for the stopped input. A source that sends the
whole current frame before it starts the reference frame, for example, stalls
the pass for good.

Plane generator
---------------

Pixels are packed in arrival order into plane words, 64 to a word, pixel 0 in
bit 0 of each half. ``luma_sof``, ``luma_eol`` and ``luma_data`` are read only
with ``luma_valid``. A word is complete after 64 pixels or at a pixel with
``luma_eol``, and the unused pixels of a short word are 0. A ``luma_sof``
pixel starts a new frame: a partly filled word is dropped and the word that
begins with this pixel carries ``plane_wr_sof``. Words cross to the core clock
through an eight-word FIFO and leave on ``plane_wr`` in order. With
``plane_wr_ready`` held low, nine words are kept: eight in the FIFO and one
waiting on ``plane_wr``.

A word is written to the FIFO in the ``vid_clk`` cycle after its last pixel.
If the FIFO is full in that cycle, the word, the pixel of that cycle and the
rest of the frame are dropped up to the next ``luma_sof``, and
``LUMA_OVERFLOW`` is set. A ``luma_sof`` pixel in that cycle is kept and
starts the next frame.

The plane generator holds, dropping every pixel, while the video logic is in
reset and while the video side sees the core in reset (from two or three
``vid_clk`` edges after the core logic enters reset to two or three after it
leaves). After a hold, and after power-up, pixels are dropped up to the next
``luma_sof``, and a ``luma_sof`` pixel that comes during the hold is dropped
with its frame. A reset of either domain therefore cuts the frame in progress:
no later word of it leaves on ``plane_wr``, and the next word there carries
``plane_wr_sof``. The cut is reported as ``VIDEO_RESET`` or ``CORE_RESET``.

Registers
---------

The AHB-Lite slave answers with zero wait states and always with OKAY, except
in reset (see Resets of one domain). A transfer starts in a cycle with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high, so NONSEQ and SEQ
transfers are served alike and IDLE and BUSY are ignored. Every access is a
32-bit word access: ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored, and
``ahb_haddr[11:2]`` is decoded in full, so no register appears at a second
word address. Offsets 0x028 to 0xFFC are unused and read 0.

A write takes effect at the rising edge that ends its data phase, with
``ahb_hwdata`` as it is just before that edge. A read returns the register as
it is during its data phase, so a read right after a write to the same
register returns the new value. No register has a side effect on read.

Every register is a ``fabric_clk`` register. The settings act in the core
through its own copy (see Settings transfer), ``STATUS`` is a copy of the
core's state, and the ``EVENTS`` bits are set from all three domains.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - 0
     - ``ENABLE``
     - RW
     - 0
     - the core starts passes while set, looked at between passes
   * - 0x004
     - ``FRAME_SIZE``
     - 8:0
     - ``WIDTH``
     - RW
     - 320 (0x140)
     - frame width in blocks, 1 to 320
   * -
     -
     - 23:16
     - ``HEIGHT``
     - RW
     - 200 (0xC8)
     - frame height in blocks, 1 to 200
   * - 0x008
     - ``PENALTY_LO``
     - 5:0, 13:8, 21:16, 29:24
     - penalties of classes 0 to 3
     - RW
     - 0, 2, 8, 2
     - 6-bit class penalties
   * - 0x00C
     - ``PENALTY_HI``
     - 5:0, 13:8, 21:16, 29:24
     - penalties of classes 4 to 7
     - RW
     - 3, 4, 6, 8
     - 6-bit class penalties
   * - 0x010
     - ``OCCLUSION``
     - 8:0
     - ``THRESHOLD``
     - RW
     - 16 (0x010)
     - occlusion threshold
   * - 0x014
     - ``SEED``
     - 15:0
     - ``SEED``
     - RW
     - 0xACE1
     - LFSR seed
   * - 0x018
     - ``STATUS``
     - 0
     - ``CONFIGURED``
     - RO
     - 0
     - the core has received a set since its own reset
   * -
     -
     - 1
     - ``PASS_ACTIVE``
     - RO
     - 0
     - a pass is running
   * -
     -
     - 2
     - ``LAST_BACKWARD``
     - RO
     - 0
     - direction of the running or last pass
   * -
     -
     - 15:8
     - ``LOOP_MAX``
     - RO
     - 0
     - longest left-neighbour loop in ``core_clk`` cycles
   * -
     -
     - 31:16
     - ``PASS_COUNT``
     - RO
     - 0
     - passes finished since the core's reset, modulo 65536
   * - 0x01C
     - ``EVENTS``
     - 6:0
     - one bit per event (see Events)
     - RW1C
     - 0
     - sticky, set by the event, cleared by writing 1
   * - 0x020
     - ``IRQ_ENABLE``
     - 6:0
     - one enable for each ``EVENTS`` bit
     - RW
     - 0
     - enables for ``ahb_irq``
   * - 0x024
     - ``ID``
     - 7:0
     - ``LANES``
     - RO
     - 34 (0x22)
     - lanes of the array
   * -
     -
     - 15:8
     - version
     - RO
     - 1
     -
   * -
     -
     - 31:16
     - 0x4D4D
     - RO
     - 0x4D4D
     -

The register reset values are therefore ``FRAME_SIZE`` 0x00C8_0140,
``PENALTY_LO`` 0x0208_0200, ``PENALTY_HI`` 0x0806_0403, ``OCCLUSION``
0x0000_0010, ``SEED`` 0x0000_ACE1 and ``ID`` 0x4D4D_0122, with 0 in the rest.
Reserved bits read 0 and ignore writes. Writes to ``STATUS``, ``ID`` and the
unused offsets are ignored with an OKAY response, and they start no settings
transfer. A write of ``WIDTH`` or ``HEIGHT`` outside its range stores the
nearest end of the range (0 becomes 1, 400 becomes 320, 255 becomes 200).

``ahb_irq`` is high while any bit of ``EVENTS & IRQ_ENABLE`` is set. It is
driven from a register, so it follows a change of either register one
``fabric_clk`` cycle later.

``STATUS`` is a copy of the core's state, carried across by a handshake that
runs all the time. Each copy is taken in one ``core_clk`` cycle and loaded
into ``STATUS`` at one ``fabric_clk`` edge, so the fields of one read always
belong together. The copy is renewed at least every 9 ``fabric_clk`` cycles,
and a change in the core shows in ``STATUS`` within 12 ``fabric_clk`` cycles
(30 ns). A fabric reset is the exception. The core takes the copy that is on
its way as the reset begins and holds it through the reset, so the first copy
after the reset shows the core's state from the start of the reset, however
long ago that was. The current state follows within 12 ``fabric_clk`` cycles
of the logic leaving reset. ``CONFIGURED`` is set once the core has received a settings set
since its own reset, whether or not ``ENABLE`` is set in it. ``PASS_ACTIVE``
is set from the start of a pass to its end. ``LAST_BACKWARD`` is the
direction of the running or last pass. ``LOOP_MAX`` is the longest
left-neighbour loop seen since the core's reset, in ``core_clk`` cycles (see
the specification), over the blocks that followed their left neighbour
without a stall. It saturates at 255. ``PASS_COUNT`` counts finished passes
since the core's reset and wraps. After a core reset ``STATUS`` shows 0 in
every field until a set arrives, and then ``CONFIGURED``.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Domain
     - Set when
   * - 0
     - ``PASS_DONE``
     - core
     - a pass has ended
   * - 1
     - ``LUMA_OVERFLOW``
     - video
     - a plane word found the FIFO full
   * - 2
     - ``DIRECTION_MISMATCH``
     - core
     - the ``bwd`` bits of the two ``sof`` words differed
   * - 3
     - ``VIDEO_RESET``
     - core
     - a reset of the video domain reached the core side of the FIFO
   * - 4
     - ``FRAMING``
     - core
     - a ``sof`` bit arrived on a word other than the first of a pass
   * - 5
     - ``PASS_MISMATCH``
     - core
     - the pass numbers of the three ``sof`` words differed
   * - 6
     - ``CORE_RESET``
     - fabric
     - the fabric side saw a reset of the core domain begin

An event of the core or video domain reaches ``EVENTS`` within 10
``fabric_clk`` cycles (25 ns) of the edge of its own clock at which it
happens. Each event crosses by a toggle that changes at most once every 8
``core_clk`` cycles (2 ``vid_clk`` cycles for ``LUMA_OVERFLOW``), so events
of one kind that come closer together are merged and the later ones arrive
up to that much later. ``CORE_RESET`` is set within three ``fabric_clk``
cycles of the core logic entering reset. ``VIDEO_RESET`` is set only for a
video reset that the core side sees begin while the core is out of reset.
``CORE_RESET`` is set only for a core reset that the fabric side sees begin
after the first cycle out of its own reset, so a reset of all three domains
together leaves ``EVENTS`` clear. Writing 1 to a bit clears it, and writing 0
leaves it alone. When an event arrives at the edge that ends the data phase of
a write that clears its bit, the bit stays set.

Settings transfer
~~~~~~~~~~~~~~~~~

The core works on its own copy of the settings (``CTRL`` and the five setting
registers). After every write to one of them, after the end of a fabric reset,
and for as long as the fabric side sees the core domain in reset, a new set is
due. A set carries all six registers as they are in the cycle it starts, and
it goes to the core by a four-phase request and acknowledge handshake. A set
starts only when the previous one has finished, so writes made while a set is
on its way are sent together in the following set, and the core always ends
with the last values written. The copy in the core is replaced whole when a
set arrives, and it is reset to 0 in a core reset.

With the handshake idle, the core copy takes a write about 5 ns after the end
of its data phase (one ``fabric_clk`` and three ``core_clk`` cycles). A write
that finds a set on its way waits for it, and every write reaches the core copy
within 12 ``fabric_clk`` cycles (30 ns) of the end of its data phase, as long
as the core is out of reset. A set that arrives in the cycle a pass starts
applies from the next pass.

The fabric side holds a set unchanged from the edge at which it starts until
the core has acknowledged it, and a fabric reset does not change it. The core
copy is therefore always a set that the fabric side held whole, and never a
mix of two sets or of a set and cleared bits. Every written ``FRAME_SIZE`` is
clamped to at least 1 x 1 and the reset values are 320 x 200, so no pass
starts on a zero width or height.

A fabric reset stops the handshake where it stands. A set that has started by
edge 2 after the fall of ``fabric_rst_n`` reaches the core whole, because the
request stays high for at least one ``fabric_clk`` cycle, which the core's
synchronizer always samples. No set starts from edge 3 until the reset ends.
The first set after the reset carries the reset values and starts at the
first edge after the logic leaves reset, and writes accepted after that
follow it. The outcome at each point of a set's window is given below, for a
set that starts at edge ``s`` (a write's set starts at the edge after the one
that ends its data phase), with the handshake idle before it, and for any
length of reset that the port allows (30 ns or more in the logic).

.. list-table::
   :header-rows: 1

   * - Fabric reset
     - Core copy
     - ``STATUS``
   * - Edge 2 after the fall comes before edge ``s`` (the write or the pending
       set is cut off)
     - The previous copy stays until the reset values arrive, about 5 ns after
       the logic leaves reset.
     - 0 from edge 2 until the first copy after the reset, about three
       ``fabric_clk`` cycles after the logic leaves reset. That copy shows the
       core's state from the start of the reset, and the current state
       follows within 12 cycles of the end of the reset. The same holds in
       every row.
   * - Edge 2 is edge ``s`` or ``s + 1``
     - The set is taken whole 2 to 4 ``core_clk`` cycles after edge ``s``,
       even where the request has fallen at edge 3 before that. The core may
       start a pass on it if ``ENABLE`` is set in it. The reset values follow,
       and that pass ends on its own settings.
     - As above.
   * - Edge 2 is ``s + 2`` or later, while the acknowledge returns (to about
       ``s + 8``)
     - The core already holds the set. The acknowledge returns to 0 on the
       core side within four ``core_clk`` cycles of the request's fall at
       edge 3, so the handshake is idle on both sides long before the reset
       ends. The reset values follow.
     - As above.
   * - With a core reset
     - The core copy is cleared in the core reset and the core starts no pass
       until a set arrives after it. A set that is held when the core leaves
       reset is taken whole. Once both domains are out of reset the core gets
       the reset values. If the fabric side leaves reset while it still sees
       the core in reset, one more set follows.
     - ``CONFIGURED`` is 0 from the first copy after the core reset until a
       set arrives. A copy taken in the core reset can be partly cleared (see
       Requests that meet). Where the core left reset before the fabric side,
       the first copy after the fabric reset can still show ``CONFIGURED`` 0
       after a set has arrived, and the current state follows within 12
       cycles.
   * - With a write in the first transfer accepted after the reset
     - Transfers addressed up to edge 2 after the rise of ``fabric_rst_n`` get
       the ERROR response. The first accepted write waits for the set of reset
       values, so the core copy holds the reset values and then the written
       set, within 12 ``fabric_clk`` cycles of the write.
     - As above.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Seen by the others
   * - core
     - The running pass is aborted and every core register cleared, with the
       core copy of the settings. Stream readies and output valids are low
       from edge 2. ``CONFIGURED`` is clear until a new
       set arrives.
     - The FIFO is flushed and the plane generator drops pixels up to the next
       ``luma_sof``. The fabric side sets ``CORE_RESET`` and sends the whole
       set again.
   * - video
     - The plane generator and the FIFO write side are cleared. Pixels are
       dropped while in reset and up to the next ``luma_sof``.
     - The core side of the FIFO is flushed, so ``plane_wr`` stops in the
       middle of its frame, and ``VIDEO_RESET`` is set. The next frame starts
       with ``plane_wr_sof``.
   * - fabric
     - Every register returns to its reset value and ``EVENTS`` is cleared.
       ``STATUS`` reads 0 until the first copy after the reset, which shows
       the core's state from the start of the reset.
     - The core keeps its copy, or takes whole a set that had started by
       edge 2, and a running pass ends on its own settings. Once the fabric
       side leaves reset it sends its reset values, which the core takes about
       5 ns later. Until then a set with ``ENABLE`` that was taken in the reset
       can start a pass. With ``ENABLE`` clear the core then starts no pass
       after the running one until ``ENABLE`` is written.

After a core reset the core starts no pass until a set has arrived since the
reset. Events of the core and video domains that occur while the fabric side is
in reset are lost.

An AHB transfer gets a two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high) when the fabric logic is in reset in its
address phase or in its data phase. That covers a transfer addressed in any
cycle that ends at or before the edge at which the logic leaves reset (see
Clocks and resets), which can come later than the second edge after
``fabric_rst_n`` rises, and one addressed in the last cycle before the reset
reaches the logic. Such a transfer has no effect, and ``ahb_hrdata`` is 0 in both
cycles of the response. A transfer whose data phase ends at edge 2 after the
fall lies before the reset and gets OKAY. A read there returns its data. A
write there is stored, no set starts for it, and the reset values replace it
at edge 3, as they replace every earlier write. Otherwise ``hreadyout`` is
high during reset.

Requests that meet
------------------

Where two requests can meet on one register or resource, the outcome is as
below. Where the order is free, the table says so.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A read of ``EVENTS`` in the cycle in which an event sets a bit
     - The read returns the bit as it was during the data phase, so the event
       is seen by the next read. Reads clear nothing, so no event is lost.
   * - A write of 1 to an ``EVENTS`` bit and the same event
     - An event that arrives at the edge that ends the write's data phase
       keeps its bit set. One that arrived at an earlier edge is cleared. An
       event of another bit at that edge is kept as well.
   * - Clearing the last enabled event and a new enabled event, or a write to
       ``IRQ_ENABLE`` and an event, at one edge
     - Both registers change at that edge and ``ahb_irq`` follows their new
       value one cycle later, so it does not glitch. If the new event sets its
       bit at the clearing edge, ``ahb_irq`` stays high without a low cycle.
       If it comes one edge later, ``ahb_irq`` is low for exactly one cycle.
   * - A read of ``STATUS`` while a status copy is on its way
     - The read returns the previous copy, whole. A copy loaded at the edge
       that ends the read's data phase is seen by the next read.
   * - ``PASS_DONE`` and the ``STATUS`` copy that shows the finished pass
     - The order is free. The two cross separately, so for up to 12
       ``fabric_clk`` cycles after ``PASS_DONE`` is seen, ``STATUS`` may still
       show ``PASS_ACTIVE`` and the previous ``PASS_COUNT``, and it may also
       show the new count before ``PASS_DONE`` is set.
   * - A setting write while a pass runs
     - The register and its read-back change at once. The running pass keeps
       the settings that it took at its start, and the next pass to start
       after the set reaches the core uses the new values. Clearing
       ``ENABLE`` lets the running pass finish and starts no other.
   * - A setting write while a set is on its way, and back-to-back writes
     - The set on its way carries the values of the cycle in which it
       started, so a write in that cycle goes in the next set. Writes that
       follow one another are sent together in the next set, and the core may
       never hold the values in between. A pass that starts between two sets
       uses the first of them, which may hold some of a group of writes and
       not others. To change several settings for one pass, clear ``ENABLE``
       first and let the running pass end, or write them while no input can
       deliver a ``sof`` word.
   * - A core reset and words on ``cur_rd``, ``ref_rd`` and ``vec_in``
     - The readies fall at edge 2. Words taken up to edge 2 are lost with the
       buffers and stores. Once a set with ``ENABLE`` has arrived after the
       reset, each input drops words up to its next ``sof`` word. An input
       whose ``sof`` word of a pass was taken before the reset meets the
       others at a later pass by the comparison of pass numbers, which sets
       ``PASS_MISMATCH``.
   * - A core reset and the pass and records in flight
     - The pass is aborted. ``vec_out_valid`` falls at edge 2 and no further
       record of the pass leaves. There is no ``PASS_DONE`` for it, and
       ``PASS_COUNT`` restarts from 0.
   * - A core reset and a luma line, the FIFO and ``plane_wr``
     - The partly filled word is dropped when the video side sees the reset,
       and pixels up to the next ``luma_sof`` after the hold are dropped. The
       FIFO is emptied. A word that is still waiting on ``plane_wr`` after
       edge 2 is dropped, and one transferred at edge 2 or before is
       delivered. No overflow is reported during the hold.
   * - A video reset and a word on ``plane_wr``
     - The word waiting on ``plane_wr`` stays valid until it is taken, because
       that register is in the core domain. The core side offers no further
       word of the frame from two or three ``core_clk`` edges after the video
       logic enters reset. The next word carries ``plane_wr_sof``.
   * - A fabric reset and an AHB transfer
     - The transfer gets the ERROR response of Resets of one domain and has no
       effect.
   * - A fabric reset and a settings set on its way
     - The set is held whole through the reset. A set that started by edge 2
       reaches the core, one that had not started is dropped, and the reset
       values follow in both cases (see Settings transfer). The running pass
       keeps its own settings.
   * - A core reset and a settings set on its way
     - The core takes the set when it leaves reset, and the fabric side then
       sends one more, so the core ends with the current registers.
   * - A core reset and the status handshake
     - ``STATUS`` keeps its last copy through the reset, or takes a copy that
       the reset has cleared, wholly or in part. The first copy after the
       reset shows the core's reset state.
   * - A core or video reset and events of that domain
     - An event of that domain that has not reached ``EVENTS`` when the
       fabric side sees the reset begin is lost, and so is one merged behind
       an earlier event of its kind. ``CORE_RESET`` or ``VIDEO_RESET`` is
       set for the reset itself as given in Events.
   * - Writes to ``STATUS``, ``ID`` or an unused offset
     - OKAY response. Nothing changes, no event is cleared and no settings
       transfer starts.

Scan
----

The scan flip-flops are muxed-D and give an inverted output, so every chain
inverts between neighbouring flip-flops. With ``scan_en`` high, every clock
steps each chain by one flip-flop from ``scan_in[i]`` toward
``scan_out[i]``. Chains 0 to 13 are clocked by ``core_clk``, chain 14 by
``vid_clk`` and chain 15 by ``fabric_clk``. The clock gates pass the clock
while ``scan_en`` is high. In the RTL the scan outputs are 0 and the scan
inputs are unused. In functional mode ``scan_en`` must be low.
