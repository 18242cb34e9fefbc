Fabric reset across a settings set
==================================

The fabric side sends the settings to the core as a held set with a
four-phase request and acknowledge. In release 1.0 the held set's clock gate
was opened by the fabric reset, so the reset cleared the set at edge 3 after
the fall of ``fabric_rst_n`` while the core could still be capturing it. A
core capture after that edge took the cleared set (``ENABLE`` clear and a
size of 0 x 0) in place of the set on its way, and a capture at the clearing
edge could mix cleared and written bits. The interface note now requires the set to
be held whole through the reset (*Midleton-ME interface*, Settings transfer,
and the row "A fabric reset and a settings set on its way" of Requests that
meet). The fix closes the held set's gate in reset, so the set changes only
when the next one starts, and removes the held set's reset, which could
then never be clocked.

This record covers the bench check for that rule. The RTL change is in
commit bcf3c66, and the ECO that carries it into the layout is in
``18_eco.rst``.

The check
---------

The ``fabric_reset`` run keeps its earlier checks and ends with 38 cases on a
new model case, ``tiny`` (2 x 1 blocks, two passes). Luma pixels run with 20%
gaps and ``plane_wr`` is stalled 20% of the time throughout, and the input
streams have short random gaps. In each case the write is addressed four
edges after a chosen base edge, so its set would start at edge ``s``, three
edges later. The port falls so that edge 2 after the fall is ``s + offset``.
The base edge is chosen so that the first core edge after edge ``s`` has a
given phase, and the bench checks that edge 2 landed where intended.

The normal case has no pass running, the case's settings with ``ENABLE``
clear in the core copy, ``sof`` words on offer on all three inputs, and a
write that sets ``ENABLE``. The bench then checks:

- The write's response: ERROR where the address or data phase falls in
  reset (offsets -3 and -2), OKAY otherwise.
- ``STATUS``, read back to back from the end of the reset. Refused reads
  come first, then 0, then a copy with ``CONFIGURED`` that stays set.
- For offset 0 and later, one pass of exactly 8, 8 and 2 words on
  ``cur_rd``, ``ref_rd`` and ``vec_in`` and 2 records on ``vec_out`` that
  match the model. For earlier offsets, no pass.
- No word taken for 400 core cycles after the reset values, with ``sof``
  words on offer, every setting register, ``EVENTS`` (``PASS_DONE`` aside)
  and ``IRQ_ENABLE`` at their reset values, and ``STATUS`` with
  ``CONFIGURED`` set and ``PASS_ACTIVE`` clear.
- After the case's settings are written with ``ENABLE``, one pass of exactly
  the case's size.

Three more kinds of case use the same steps:

- Pass running. A pass of the case's settings is held by ``vec_out`` through
  the reset and the write sets ``FRAME_SIZE`` to 4 x 3. The first ``STATUS``
  copy must show ``PASS_ACTIVE``, and once ``vec_out`` is released the pass
  must end with its own size and records.
- Core reset. The core port falls about 4 ns before edge ``s``, so the core
  is in reset when the request arrives, and it leaves reset while the fabric
  side is still held. No pass may start before ``ENABLE`` is written, every
  register including ``EVENTS`` must read its reset value, and ``STATUS``
  must read exactly ``CONFIGURED``.
- Write after the reset. After a reset of 40 cycles the bus runs seven
  writes back to back from the first cycle. The first, to ``PENALTY_LO``, is
  refused, and the second, a repeat of it, is the first transfer accepted.
  The rest write the case's settings with ``ENABLE``, ``sof`` words are
  offered 12 cycles later, and the pass must use the written settings.

Cases
-----

Phases are those of the first core edge after edge ``s``. The results are
from ``signoff run signoff/midleton_me.toml --only lock,design,bench -j 6`` at
8b5de6d, on the committed RTL (1.0) and with the held set's gate closed in
reset (1.1).

.. list-table::
   :header-rows: 1

   * - Cases
     - Offset
     - Reset (cycles)
     - Phase (ns)
     - Rule
     - 1.0
     - 1.1
   * - 0 to 3
     - -3, -2
     - 1, 40
     - 0.18 to 0.83
     - write refused, no pass
     - pass
     - pass
   * - 4, 5
     - -1
     - 1, 40
     - 0.55, 0.27
     - write OKAY and cut off, no pass
     - pass
     - pass
   * - 6
     - 0
     - 1
     - 0.705
     - one pass of 2 x 1
     - no pass
     - pass
   * - 7, 28, 29
     - 0
     - 40, 1, 40
     - 0.46, 0.23, 0.23
     - one pass of 2 x 1
     - pass
     - pass
   * - 30, 31
     - 0
     - 1, 40
     - 0.833, 0.834
     - one pass of 2 x 1
     - no pass
     - pass
   * - 8 to 27
     - 1 to 10
     - 1, 40
     - 0.18 to 0.84
     - one pass of 2 x 1
     - pass
     - pass
   * - 32 to 35
     - -2, 0, 2, 6, pass running
     - 1, 40
     - 0.23 to 0.79
     - the running pass ends on its own settings, no further pass
     - pass
     - pass
   * - 36
     - 0, core reset
     - 40
     - 0.51
     - no pass until ``ENABLE`` is written
     - pass
     - pass
   * - 37
     - write after the reset
     - 40
     - 0.51
     - one pass on the written settings
     - pass
     - pass

The failing lines on 1.0 are::

    ERROR 38877.380 ns [fabric_reset] settings reset case 6 (offset 0, reset 1 cycles): no pass on the set that started at edge s, core edge 0.705 ns after it
    ERROR 66747.508 ns [fabric_reset] settings reset case 30 (offset 0, reset 1 cycles): no pass on the set that started at edge s, core edge 0.833 ns after it
    ERROR 70930.276 ns [fabric_reset] settings reset case 31 (offset 0, reset 40 cycles): no pass on the set that started at edge s, core edge 0.834 ns after it
    BENCH FAIL: 3 errors in test fabric_reset

In those three cases the core captures the set at its third edge after edge
``s``, which falls after edge 3, so it takes the cleared set and starts no
pass. The reset values that follow also have ``ENABLE`` clear. With the core
edge at 0.46 ns or earlier the capture comes before edge 3 and 1.0 passes,
so the sweep fails on 1.0 only at offset 0 and only late in the core period.
With the fix all 17 bench items pass.

Figures
-------

The times are for the twelve runs one after another on one core, measured
twice, with the bench of 0f9f2f7 on 1.0 and with the bench of 8b5de6d on 1.1.
The simulated times do not depend on the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0f9f2f7)
     - After (8b5de6d)
   * - ``fabric_reset`` simulated
     - 29 us
     - 74 us
   * - ``fabric_reset`` run
     - 0.73 s, 0.87 s
     - 1.86 s, 1.52 s
   * - twelve runs
     - 25.1 s, 25.4 s
     - 26.3 s, 25.8 s

The other runs vary by a few tenths of a second between repeats, so the
total grew by less than the ``fabric_reset`` run did. The bench stays well
under its 40 s.

``signoff run signoff/midleton_me.toml --only
lock,design,bench,coverage,mutants`` passed every item in two runs. Run 28
had a first form of the fix that only changed the gate's enable and kept the
held set's reset branch, which could then never be clocked. Coverage found
that branch unreached (``rtl/mme_settings_cdc.sv:125``, ``if (!fabric_rst_n)
begin``, and the assignment under it). The committed fix (bcf3c66) removes
the branch, since the held set needs no reset, and run 30 repeated the checks
on it:

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 (run 26)
     - enable only (run 28)
     - 1.1 as committed (run 30)
   * - lines
     - 100%
     - 99.854% (1364 of 1366)
     - 100%
   * - branches
     - 100%
     - 99.819% (553 of 554)
     - 100%
   * - mutants, all
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
     - 19 of 20

In run 30 one more mutant was proved equivalent and one set aside, as in
run 28. The survivor is the one of 1.0,
``u_core.u_field_store.read_lookup_q`` stuck at 1
(``rtl/mme_field_store.sv:252``). The draw has no mutant in the held set's
gate, so the draw does not show whether the new check catches one there.

Limits of the check
-------------------

- Only offset 0 with a late core edge tells 1.0 from 1.1. At later offsets
  the core has taken the set before edge 3 whatever the phase, so those cases
  check the rule and not the fault.
- The simulation never gives a mix of cleared and written bits, so the
  check sees the fault only as a cleared set with ``ENABLE`` clear. A mixed set with ``ENABLE`` set is not exercised.
- The core copy is seen only through the passes. The write-after-reset case
  shows that the core ends with the written set, not that it held the reset
  values in between.
- The ``STATUS`` poll checks the order of refused reads, zeros and copies,
  but does not require a zero read, since the first copy may come in the
  first cycle after the reset.
- The bench does not check whether the reset values reached the core before
  or after each 2 x 1 pass ended.
- The running-pass, core reset and write-after-reset cases pass on 1.0 as
  well.
- Gate-level simulation was not run on the new check.
