Power grid and bump feeds
=========================

With the chip's bumps as feed points, the first grid failed the static IR
drop badly (run P0, the layout of run 5, ``signoff run --only ir``):

::

    drop/VDD  16.624 % (at most 2.5), 116 mV at u_core.u_above_store.u_bank.u_ram (241.896, 23.328)
    drop/VSS  49.192 % (at most 2.5), 344 mV at u_core.u_field_store.u_bank.u_ram (272.656, 44.064)

Cause
-----

The grid had M9 straps over the whole core but M8 only over each bank, cut at
the bank's edges. No layer joined one M9 strap to the next except the M1 and
M2 rails, so a strap that no pad covered was fed through the rails alone, and
a bank drew its current only through the one or two M9 straps of each rail
that cross it. The bump plan made this worst at the east edge. The VSS bump
columns ended at x = 250 um. The field bank's only VSS strap (x = 274.05 um)
had no pad over it, and the VSS strap at x = 263.25 um lies just west of the
bank, so it has no M8 strap to the bank. The row-above bank's only VDD strap
(x = 243.25 um) had no pad over it either. In ``VSS.current.csv`` that one
0.8 um strap carried 7.1 mA into the field bank from the north.

Fix
---

- M8 straps now run east to west over the standard cells too, one 0.1 um
  strap in every gap between two rails, alternating nets, with a V8 array to
  every M9 strap of their net. A wider M8 strap covers whole rails, whose
  stacks cannot pass it (run P2). The stacks and the arrays are made in one
  grid, apart from the rails' grid (runs P1 and P2 below).
- M9 straps are 1.6 um wide and run out to the die edge, so that the stacks
  on the outermost rails are kept (PDN-0195).
- Over the banks the M8 straps stay 1.6 um wide, now at 5.4 um, which about
  doubles the stacked vias to the banks' M4 bars (30 or 31 a rail for each
  256x128 bank, against 16).
- The bump plan keeps 50 um for each rail and 16 um pads, but the rails now
  alternate 25 um apart along each row and swap from row to row, with the
  array centred on the die. Both rails reach the east column, and ten of the
  thirteen banks have a feed point of each rail over them.

Runs
----

Each run is ``make final`` at 8 threads, ``scripts/power_feeds.py`` on the
final DEF, then ``signoff run --only ir,grid,routing``. Slack and overflow are
the flow's (``stage_figures.txt``), at the slow corner for setup and the fast
corner for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid and bumps
     - IR VDD
     - IR VSS
     - Setup (ps)
     - Hold (ps)
     - Overflow
     - Router, routing check
   * - P0
     - M8 over banks only, bumps in shared rows (VSS to x = 250)
     - 16.62%, above bank
     - 49.19%, field bank
     - +33.4
     - +7.7
     - 4
     - 0, passed in run 6
   * - P1
     - 1.6 um M8 over the core in a grid of its own, staggered 45 um bumps
     - not finished
     - not finished
     - +46.1
     - +7.4
     - 11
     - 4,408, stopped
   * - P2
     - P1 with the stacks in the M8 grid
     - flow stopped
     - flow stopped
     -
     -
     -
     -
   * - P3
     - 0.1 um M8 between rails, staggered 45 um bumps
     - 11.05%, field bank
     - 10.52%, field bank
     - +39.1
     - +7.7
     - 9
     - 0, 6 of 6 passed
   * - P4
     - P3 with 5.4 um bank M8, 50 um bumps in swapped rows
     - 5.49%, above bank
     - 3.16%, current bank 2
     - +46.1
     - +7.6
     - 5
     - 0, 6 of 6 passed

P1 ran the M8 straps across the rails in a grid of their own. The rails'
stacks to M9 then passed through M8 regardless of it. pdngen warned ``The grid
shorts to 3571 other shapes``, and the router ended with ``4408 violations are
left after 8 rounds`` (3,216 of them V8 cut spacing, where a stack's cut lands
inside an M8/M9 array). The IR run was stopped. With M8 in the rails' own grid
pdngen stops at ``[ERROR PDN-0179] Unable to repair all channels``. P2 built
the stacks in the M8 grid, where pdngen keeps them clear of M8, but every rail
under a 1.6 um strap then lost its stacks and the flow's final report stopped
at ``Cut off from the main part of net VDD: 122 part(s) with 91138 cell and
0 block pins``. The 0.1 um straps of P3 sit between the rails and keep every
stack (3,956 on VDD, 4,058 on VSS, as in P0).

P3 met the spread across the standard cells (average drop 6.2 mV on VDD) but
not the banks. The field bank read 77.4 mV on VDD and 73.6 mV on VSS, because
its own M9 straps had no pad over them and its M8 straps end at its edges.
P4 reads:

::

    drop/VDD  5.4851 % (at most 2.5), 38.4 mV at u_core.u_above_store.u_bank.u_ram (241.896, 23.328)
    drop/VSS  3.1564 % (at most 2.5), 22.1 mV at u_core.u_cur_store.g_bank[2].u_bank.u_ram (57.892, 135.024)

What failed or was not checked
------------------------------

- P4 still misses the 2.5% limit. Every bank with a feed point of the rail
  over it stays at or under 16.0 mV on VDD, and no standard cell is worse than
  12.9 mV. The three banks without one are the worst: the row-above bank
  (38.4 mV on VDD, no VDD pad over it), reference bank 6 (26.5 mV on VDD and
  22.0 mV on VSS, no pad of either rail) and current bank 2 (22.1 mV on VSS,
  no VSS pad over it). On VSS every other bank stays at or under 13.5 mV.
  A bank's M8 straps still end at its edges and are joined to the mesh only
  through the M9 straps that cross it, and M8 carried on past a bank's edge
  would cover rails again. The next step is a bump plan that puts a feed
  point of each rail over every bank, or more M9 straps across the banks.
- The 36 V8 markers at x = 230.76 um were not seen again. In the P0 DEF no
  rail stack lies within V8 spacing of an M8/M9 array, so they may come from
  an earlier layout; this was not traced.
- Overflow at global route went from 4 to 5. The 1.6 um M9 straps widen the
  stack metal on M6 and M7 under them.
- The earlier run with feeds at both ends of every strap (10.3% and 10.8%)
  was not repeated on the new grid.
- DRC of the P4 layout (``signoff run --only drc``) passed, on a sample of
  116 of the die's 580 windows:

  ::

      PASS  drc          3 of 3 items passed, 694 s
              note: 36413 markers lie in 16 rules that stock blocks break too, and are not judged

  Two of those unjudged rules are new with this grid, M8.S.6 (5,959 markers)
  and M8.S.8 (191). They flag the 0.1 um M8 straps beside the stacks' M8
  pads, which the technology LEF's spacing table allows and the router's check
  passed. They were not looked at one by one.
