Static IR drop closed at the bumps
==================================

Run 8 left the static IR drop open at 5.49% on VDD and 3.16% on VSS, both at
banks with no pad of that rail over their own M9 straps
(``04_power_grid.rst``). These runs took the layout of run 7 (commit d6090e9)
and changed only the grid and the bump plan. Each is ``make final`` at 8
threads, ``scripts/power_feeds.py`` on the final DEF, then
``signoff run --only ir`` with an ``--out`` of its own.

Cause
-----

- The row-above bank, reference bank 6 and current bank 2 each lacked a pad
  of one rail over their straps. Between M9 straps the only paths are the
  0.1 um M8 straps and bank M8 cut at the bank edges, so those banks were fed
  down 1.6 um M9 straps (about 0.25 ohm/um) from pads 40 um or more away.
- Each strap under a pad was fed at one point, the pad's centre, although a
  16 um pad covers 16 um of the strap. Feeding along the pad's length alone
  gave 5.15% and 2.92% (E1).
- The row-above bank is 42 um tall, so any regular array leaves one rail
  reaching it only from the row above. The rest of its drop is in the M9 run
  down the bank and in its stacks to the M4 bars.

Fix
---

- Bump rows 40 um apart from y = 10 um, 11 columns 25 um apart from
  x = 14 um, rails alternating along a row and swapped from row to row: 28
  VDD and 27 VSS bumps, the nearest bump of the same rail 47 um away.
- M9 straps 2.0 um wide, the widest that rule M9.W.5 allows, still at a
  10.8 um pitch, with the offset moved to 3.268 um so that every one of the
  thirteen banks has a strap of each rail under a pad.
- Every strap whose centre line lies under a pad is fed along the pad's
  length, one point for each strap width. The script now fails when a bump
  has no strap under it, and did so once on a hand-made DEF with one strap a
  rail.
- Over the row-above bank only, M8 straps of 1.68 um at 5.376 um, seven bar
  pitches, so that each lies over three M4 bars of its net and gets three
  stacks where it had two.

Runs
----

Setup and hold are the flow's, at the slow and fast corners. E1 and E2 kept
run 7's layout and changed only the feeds.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Bumps and feeds
     - IR VDD
     - IR VSS
     - Setup (ps)
     - Hold (ps)
     - Overflow
   * - P4
     - M9 1.6 um at 10.8 um, bank M8 1.6 um at 5.4 um
     - rows 50 um apart, one point a strap
     - 5.49%, row-above bank
     - 3.16%, current bank 2
     - +46.1
     - +7.6
     - 5
   * - E1
     - as P4
     - as P4, fed along the pad
     - 5.15%, row-above bank
     - 2.92%, reference bank 6
     - +46.1
     - +7.6
     - 5
   * - E2
     - as P4
     - rows 40 um apart from (12, 10) um, along the pad
     - 3.81%, row-above bank
     - 9.03%, field bank (no VSS pad)
     - +46.1
     - +7.6
     - 5
   * - L1
     - M9 1.6 um at 5.4 um
     - rows 40 um apart from (14, 10) um, along the pad
     - 1.65%
     - 1.14%
     - +27.6
     - +8.8
     - 10
   * - L2
     - M9 2.0 um at 10.8 um, offset 3.268 um
     - as L1
     - 2.40%, row-above bank
     - 1.23%
     - +43.7
     - +9.2
     - 2
   * - L3
     - L2, three-bar M8 on every bank
     - as L1
     - 1.98%
     - 1.21%
     - +34.8
     - +8.6
     - 14
   * - L4
     - L2, three-bar M8 on the row-above bank only
     - as L1
     - 1.98%, row-above bank
     - 1.21%
     - +43.8
     - +9.2
     - 2

L1 passed the drop but lost 18.5 ps of setup, because twice the stacks through
M3 to M7 crowd the signals. L3 brought every bank to 6.2 mV or less, but
overflow at reference banks 3 and 4 rose to 14 and setup fell 11 ps, so L4
keeps the extra stacks to the one bank that needs them. L4 reads:

::

    drop/VDD pass 1.98 % (at most 2.5), 13.9 mV at u_core.u_above_store.u_bank.u_ram (241.896, 23.328)
    drop/VSS pass 1.2106 % (at most 2.5), 8.47 mV at clkbuf_leaf_3__09102_ (130.788, 45.9)
    PASS  grid     7 of 7 items passed
    PASS  routing  6 of 6 items passed
    PASS  drc      3 of 3 items passed, 728 s

What was not checked
--------------------

- VDD keeps 3.6 mV of margin, at the row-above bank, which is fed on VDD only
  from the pad row at y = 50 um.
- No check ties the M9 offset to the bump columns. Moving one without the
  other leaves banks fed from afar, and the script fails only when a bump
  covers no strap at all.
- The feed model assumes that the chip places V9 cuts along each pad's whole
  overlap with a strap.
- The first bump row is 2 um from the south edge and the first column 6 um
  from the west edge. No chip-level keep-out was considered.
- Each variant had one layout, so part of the timing differences may be
  placement noise.
- pdngen drops VSS stacks over the top 17 um of every 256x128 bank
  (PDN-0195, 60 warnings), as in P4. This was not traced.
- DRC ran on 116 of the die's 580 windows. The unjudged M8.S.8 markers went
  from 191 to 377, of the same kind beside the thin M8 straps, and were not
  reviewed one by one.
