Review cases 13 to 16 in the frozen RTL
=======================================

A second review of the plan found four faults in the reset and stream rules
(``doc/design_review.rst``, rows 13 to 16). Each was first written as a bench
check against the specification, and the checks failed on the frozen RTL:

- three streams one pass apart after a core reset never met again, and the
  bench's watchdog ended the run;
- a one-period pulse on ``fabric_rst_n`` or ``vid_rst_n`` held its domain in
  reset for two cycles only, so a write addressed in the 12th fabric cycle
  was accepted and a ``luma_sof`` nine video edges after the pulse was taken;
- a 1 us core reset in mid frame cut the luma frame but set no event;
- a read and a write addressed in the last cycle before the fabric reset
  reached the logic were answered OKAY.

Fix
---

The RTL changes are the ones that the review table gives: 4-bit pass numbers
with ``sof`` on ``cur_rd``, ``ref_rd`` and ``vec_in`` and out on
``vec_out_pass``, a 30 ns stretch in every reset synchronizer (a thermometer
of 31, 7 and 11 flops, known after the minimum reset even from an unknown
start), the FIFO read pointer cleared only once the write side is seen
holding, the ``PASS_MISMATCH`` and ``CORE_RESET`` events, and the ERROR
response for a data phase in the first reset cycle. The pass-number offsets are
ordered in a registered cycle of their own, so the start decision and the port
readies keep their depth.

The bench now drives pass numbers on every run and checks ``vec_out_pass`` on
every record. With the stretches cut to 20, 6 and 11 cycles in a copy of the
RTL, ``core_reset``, ``video_reset`` and ``fabric_reset`` failed, as they must.

Figures
-------

Synthesis is the synthesis step's own report, and the layout figures are the
flow's (run 9, commit bb09781, on the grid of run 7).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (frozen RTL)
     - Run 9 (this change)
   * - synthesized cells, registers
     - 41,607, 7,484
     - 41,707, 7,586
   * - placed cells, standard-cell area
     - 48,426, 7,593 um2
     - 48,817, 7,653 um2
   * - setup slack SS, hold slack FF
     - +46.1, +7.6 ps
     - +38.4, +8.2 ps
   * - global-route overflow, router violations
     - 5, 0
     - 10, 0
   * - bench
     - 12 runs pass
     - 12 runs pass, 17 of 17 items, 96 cycles a block
   * - coverage, mutants
     - 100%, 100%; 30 of 30, 17 of 20 control
     - 100%, 100%; 30 of 30, 18 of 20 control

The register count grew by 102: 49 in the reset stretches, 24 in the input
buffers and the rest in the pass numbers, events and FIFO notice. The outline
stays as frozen, at 48.0% utilization after placement.

What was not checked
--------------------

- The stretch puts an AND gate between the two stages of each reset
  synchronizer, which shortens their settling time a little. The sign-off
  crossings check accepts it with the stretch listed under ``gated_by``.
- Two mutants in ``mme_field_store`` survived this change, as before. One
  (``fill_by < 6`` stuck at 0) took field rows 4 and 5 in only after block
  rows 0 and 1, which the specification left free. The specification now
  states when ``vec_in`` takes each field row (``interface.rst``, Passes), and
  the ``occlusion`` run holds ``vec_out`` at the start of a pass and counts
  ``6W + 2`` records taken. It read 98 on the design and 66 on that mutant,
  and the mutants check then caught 19 of 20 in control logic
  (``--only lock,design,bench,coverage,mutants``). The other survivor
  (``read_lookup_q`` stuck at 1) only makes each backward record leave one
  cycle earlier, a latency that the specification leaves free.
- The count checked only the first limit of that rule. It is now taken at
  every step for a frame eight block rows high (row 6 after block row 2,
  row 7 after block row 3), and a copy of the RTL that took row 6 a block
  row early, which passed every run before, fails it. Rows from 8 on are
  still checked by the comparison with the model alone.
- The core stretch, seen before only through the stream readies, and pass
  numbers two to six apart are now checked. The record "Reset stretch, pass
  numbers apart and field-store intake in the bench" gives the checks and
  the copies of the RTL that they failed.
