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
     - Frequency
     - Domain
   * - ``core_clk``
     - 1.067 GHz (0.937 ns)
     - engine, stream ports, FIFO read side, core copy of the settings
   * - ``vid_clk``
     - 266.7 MHz (3.749 ns)
     - plane generator, FIFO write side
   * - ``fabric_clk``
     - 400 MHz (2.5 ns)
     - AHB-Lite slave, register file

The three clocks are asynchronous to each other. Each reset port
(``core_rst_n``, ``vid_rst_n``, ``fabric_rst_n``) is an asynchronous,
active-low input that is synchronized to its own clock by two flip-flops.
The logic of a domain is in reset from the second rising edge of its clock
after the reset port falls until the second rising edge after it rises, and
for at least 32 ``core_clk``, 8 ``vid_clk`` or 12 ``fabric_clk`` cycles
(30 ns) however short the pulse on the port was. The other domains see every
reset that reaches the logic, because none of them needs more than three of its
own cycles to sample a level through its synchronizer. A pulse on the port
that is shorter than one clock period may be missed altogether, and then no
logic is reset. The clocks must run during reset.

Stream convention
-----------------

Every stream uses ``valid`` and ``ready``. A word is transferred on a rising
edge of ``core_clk`` where both are high. Once ``valid`` is high it stays high,
with the word unchanged, until the word is transferred. ``ready`` may rise and
fall at any time and never depends on ``valid`` in the same cycle. The ``sof``
sideband marks the first word of a frame or pass.

No stream port accepts a transfer while the logic behind it is in reset: the
``ready`` outputs are low from the second edge of ``core_clk`` after
``core_rst_n`` falls, and they stay low until at least the second edge after
it rises. An output stream keeps a word that was valid before a reset of the
core domain only until the reset reaches the logic, then drops ``valid``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``cur_rd_valid``, ``cur_rd_ready``
     - in, out
     - 1
     - core
     - current-frame plane words
   * - ``cur_rd_data``
     - in
     - 128
     - core
     - plane word (see Plane words)
   * - ``cur_rd_sof``
     - in
     - 1
     - core
     - first word of a pass
   * - ``cur_rd_bwd``
     - in
     - 1
     - core
     - pass direction, read with ``sof`` (1 = backward)
   * - ``cur_rd_pass``
     - in
     - 4
     - core
     - pass number, read with ``sof``
   * - ``ref_rd_*``
     - as ``cur_rd_*``
     -
     - core
     - reference-frame plane words
   * - ``plane_wr_valid``, ``plane_wr_ready``
     - out, in
     - 1
     - core
     - plane words to frame memory
   * - ``plane_wr_data``
     - out
     - 128
     - core
     - plane word
   * - ``plane_wr_sof``
     - out
     - 1
     - core
     - first word of a frame
   * - ``vec_in_valid``, ``vec_in_ready``
     - in, out
     - 1
     - core
     - forward field records
   * - ``vec_in_data``
     - in
     - 64
     - core
     - vector record, bits 15:0 used
   * - ``vec_in_sof``
     - in
     - 1
     - core
     - first record of a pass
   * - ``vec_in_pass``
     - in
     - 4
     - core
     - pass number, read with ``sof``
   * - ``vec_out_valid``, ``vec_out_ready``
     - out, in
     - 1
     - core
     - result records to the interpolator
   * - ``vec_out_data``
     - out
     - 64
     - core
     - vector record
   * - ``vec_out_sof``
     - out
     - 1
     - core
     - first record of a pass
   * - ``vec_out_pass``
     - out
     - 4
     - core
     - pass number of the pass, with every record
   * - ``luma_valid``
     - in
     - 1
     - video
     - pixel valid, no ready
   * - ``luma_data``
     - in
     - 10
     - video
     - luma sample
   * - ``luma_sof``
     - in
     - 1
     - video
     - first pixel of a frame
   * - ``luma_eol``
     - in
     - 1
     - video
     - last pixel of a line
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``ahb_irq``
     - out
     - 1
     - fabric
     - interrupt, active high, level
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     -
     - all
     - scan shift enable and chain inputs
   * - ``scan_out[15:0]``
     - out
     - 16
     - all
     - chain outputs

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
word. The core then compares the three pass numbers:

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
reset, the input streams do not accept words.

During a pass each input accepts exactly its count of words. A ``sof`` bit on
any other word of the pass is read as data and sets the ``FRAMING`` event.
Once an input has delivered its count it accepts nothing more until the pass
ends. The pass ends when its last record has been transferred on ``vec_out``,
which sets ``PASS_DONE``. The first record of a pass carries ``vec_out_sof``,
and every record carries the pass number on ``vec_out_pass``.

The settings (``FRAME_SIZE``, ``PENALTY_LO``, ``PENALTY_HI``, ``OCCLUSION``,
``SEED``) are taken at the start of a pass and hold for the whole pass.
``ENABLE`` is only looked at between passes, so clearing it lets the running
pass finish.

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

Plane generator
---------------

Pixels are packed in arrival order into plane words, 64 to a word, pixel 0 in
bit 0 of each half. A word is complete after 64 pixels or at a pixel with
``luma_eol``, and the unused pixels of a short word are 0. A ``luma_sof``
pixel starts a new frame: a partly filled word is dropped and the word that
begins with this pixel carries ``plane_wr_sof``. Words cross to the core clock
through an eight-word FIFO and leave on ``plane_wr`` in order.

If a word completes while the FIFO is full, the word and the rest of that frame
are dropped up to the next ``luma_sof``, and ``LUMA_OVERFLOW`` is set. Pixels
before the first ``luma_sof`` after a reset of the video or the core domain are
dropped. A reset of either domain therefore cuts the frame in progress: no
later word of it leaves on ``plane_wr``, and the next word there carries
``plane_wr_sof``. The cut is reported as ``VIDEO_RESET`` or ``CORE_RESET``.

Registers
---------

The AHB-Lite slave answers with zero wait states. Every access is a 32-bit word
access: ``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored. A write takes effect
at the end of its data phase. Unused addresses read 0 and ignore writes, with
an OKAY response.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``
   * - 0x004
     - ``FRAME_SIZE``
     - RW
     - 0x00C8_0140
     - [8:0] ``WIDTH`` in blocks, 1 to 320. [23:16] ``HEIGHT`` in blocks, 1 to 200
   * - 0x008
     - ``PENALTY_LO``
     - RW
     - 0x0208_0200
     - [5:0] class 0, [13:8] class 1, [21:16] class 2, [29:24] class 3
   * - 0x00C
     - ``PENALTY_HI``
     - RW
     - 0x0806_0403
     - [5:0] class 4, [13:8] class 5, [21:16] class 6, [29:24] class 7
   * - 0x010
     - ``OCCLUSION``
     - RW
     - 0x0000_0010
     - [8:0] ``THRESHOLD``
   * - 0x014
     - ``SEED``
     - RW
     - 0x0000_ACE1
     - [15:0] LFSR seed
   * - 0x018
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] ``CONFIGURED``, [1] ``PASS_ACTIVE``, [2] ``LAST_BACKWARD``, [15:8] ``LOOP_MAX``, [31:16] ``PASS_COUNT``
   * - 0x01C
     - ``EVENTS``
     - RW1C
     - 0x0000_0000
     - [0] ``PASS_DONE``, [1] ``LUMA_OVERFLOW``, [2] ``DIRECTION_MISMATCH``, [3] ``VIDEO_RESET``, [4] ``FRAMING``,
       [5] ``PASS_MISMATCH``, [6] ``CORE_RESET``
   * - 0x020
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - [6:0] one enable for each ``EVENTS`` bit
   * - 0x024
     - ``ID``
     - RO
     - 0x4D4D_01nn
     - [31:16] 0x4D4D, [15:8] version 1, [7:0] ``LANES``

Reserved bits read 0. A write of ``WIDTH`` or ``HEIGHT`` outside its range
stores the nearest end of the range (0 becomes 1, 400 becomes 320).

``ahb_irq`` is high while any bit of ``EVENTS & IRQ_ENABLE`` is set. It is
driven from a register, so it follows a change of either register one
``fabric_clk`` cycle later.

``STATUS`` is a copy of the core's state, carried across by a handshake, and it
lags the core by up to about 16 ``fabric_clk`` cycles. ``CONFIGURED`` is set
once the core has received a settings set since its own reset. ``PASS_ACTIVE``
is set from the start of a pass to its end. ``LAST_BACKWARD`` is the direction
of the running or last pass. ``LOOP_MAX`` is the longest left-neighbour loop
seen since the core's reset, in ``core_clk`` cycles (see the specification),
over the blocks that followed their left neighbour without a stall. It
saturates at 255.
``PASS_COUNT`` counts finished passes since the core's reset and wraps.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Event
     - Set when
   * - 0
     - ``PASS_DONE``
     - a pass has ended
   * - 1
     - ``LUMA_OVERFLOW``
     - a plane word found the FIFO full
   * - 2
     - ``DIRECTION_MISMATCH``
     - the ``bwd`` bits of the two ``sof`` words differed
   * - 3
     - ``VIDEO_RESET``
     - a reset of the video domain reached the core side of the FIFO
   * - 4
     - ``FRAMING``
     - a ``sof`` bit arrived on a word other than the first of a pass
   * - 5
     - ``PASS_MISMATCH``
     - the pass numbers of the three ``sof`` words differed
   * - 6
     - ``CORE_RESET``
     - the fabric side saw a reset of the core domain begin

Events from the core and video domains reach ``EVENTS`` within about 8
``fabric_clk`` cycles. ``CORE_RESET`` is set only for a core reset that
begins while the fabric side is out of reset, so a reset of all three domains
together leaves ``EVENTS`` clear. Writing 1 to a bit clears it. When an event arrives in
the same cycle as a write that clears its bit, the bit stays set.

Settings transfer
~~~~~~~~~~~~~~~~~

The core works on its own copy of the settings (``CTRL`` and the five setting
registers). After every write to one of them, after the end of a fabric reset,
and whenever the fabric side sees that the core domain has been reset, the
whole set is sent to the core by a request and acknowledge handshake. Writes
made while a set is on its way are sent in a following set, so the core always
ends with the last values written. A set that arrives in the cycle a pass
starts applies from the next pass.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Seen by the others
   * - core
     - The running pass is aborted and every core register cleared. Stream
       readies and output valids are low. ``CONFIGURED`` is clear until a
       new set arrives.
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
       The core keeps its copy and finishes its pass on it.
     - Once the fabric side leaves reset it sends its reset values, which the
       core takes at its next pass start.

After a core reset the core starts no pass until a set has arrived since the
reset. Events of the core and video domains that occur while the fabric side is
in reset are lost.

An AHB transfer gets a two-cycle ERROR response (``hreadyout`` low with
``hresp`` high, then both high) when the fabric logic is in reset in its
address phase or in its data phase. That covers a transfer addressed in the
first cycles after ``fabric_rst_n`` rises, up to the second edge of
``fabric_clk``, and one addressed in the last cycle before the reset reaches
the logic. Such a transfer has no effect, and a read returns no data.
Otherwise ``hreadyout`` is high during reset.

Scan
----

The scan flip-flops are muxed-D and give an inverted output, so every chain
inverts between neighbouring flip-flops. With ``scan_en`` high, every clock
steps each chain by one flip-flop from ``scan_in[i]`` toward
``scan_out[i]``. Chains 0 to 13 are clocked by ``core_clk``, chain 14 by
``vid_clk`` and chain 15 by ``fabric_clk``. The clock gates pass the clock
while ``scan_en`` is high. In the RTL the scan outputs are 0 and the scan
inputs are unused. In functional mode ``scan_en`` must be low.
