Reset stretch, pass numbers apart and field-store intake in the bench
=====================================================================

The review-case record left three rules of the interface that the bench
checked only in part: the length of each domain's reset after a short pulse,
pass numbers more than one apart, and the later steps of the field-store
intake. We added a directed check for each to the existing runs of
``tb/midleton_me_tb.sv``. The RTL is unchanged, and the bench still has
twelve runs.

Reset stretch
-------------

The interface note (Clocks and resets) holds each domain in reset from the
second edge after the port falls, for at least 32 core, 8 video or 12 fabric
cycles. The checks now see that length at the ports after a pulse that one
edge catches:

- Core. With a set waiting for the core, a stream ready rises a fixed number
  of cycles after the core logic leaves reset. After a long pulse the reset
  ends at the second edge after the rise, so the long resets of
  ``core_reset`` give that delay (5 cycles), and the first ready after the
  one-edge pulse, less the delay, gives the stretch.
- Fabric. A write is addressed in the first, second and later cycles of the
  reset, one pulse each, until one is answered OKAY. Each refused write must
  leave ``SEED`` at its reset value.
- Video. A ``luma_sof`` sampled at the tenth edge after the fall, the eighth
  cycle of the reset, must be dropped with its frame. The check sampled it
  at the ninth edge before, which a 7-cycle stretch also dropped.

::

    core reset held 32 cycles after a one-edge pulse (first ready 37 cycles after the reset, 5 after a long one)
    fabric reset refused accesses for 12 cycles after a one-edge pulse

The plane checker now also names a frame that a reset should have cut when
its words arrive, instead of reporting its words as wrong.

Pass numbers apart
------------------

The ``registers`` run ends with 22 cases on a new model case, ``small``
(4 x 3 blocks), which take about 1.3 us of simulated time each. For each
offset of 2 to 6 passes, each stream in turn is behind the other two, and one
stream is ahead of them. Two more cases have all three streams apart (0, 2 and 5, then
6, 0 and 3 passes on). The streams behind deliver passes that the others never
send, and these carry the case's other pass with the direction of the pass
that runs, so that only the numbers tell them apart. Every case must meet at
the pass of the stream furthest ahead, with that pass's records and
``vec_out_pass`` as the model gives them, and must leave ``EVENTS`` at
``PASS_DONE`` and ``PASS_MISMATCH``.

Field-store intake
------------------

The ``occlusion`` run (16 x 8 blocks) holds ``vec_out`` once n = 0, 2, 3 and
4 block rows of a pass have left, waits 1,500 cycles and counts the records
taken on ``vec_in``. The engine stops within block row n, so the rule of the
interface note (Passes) allows field rows 0 to max(5, n + 3) into the store
and two records in the input buffer. We do this in the forward pass with no input
gaps and in the backward pass with them.

.. list-table::
   :header-rows: 1

   * - Block rows left
     - Field rows allowed
     - Records expected
     - Forward, backward
   * - 0
     - 0 to 5
     - 98
     - 98, 98
   * - 2
     - 0 to 5
     - 98
     - 98, 98
   * - 3
     - 0 to 6
     - 114
     - 114, 114
   * - 4
     - all 8
     - 128
     - 128, 128

After 3 and 4 block rows the last record was taken about 10 cycles after
the hold began, so the 1,500 cycles leave a wide margin.

Failing demos
-------------

Each check was run on a copy of the RTL outside the repository with one rule
broken. The column "before" is the bench of commit ce14cff on all twelve
runs, "now" is the bench of this change on the run named.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Before
     - Now
   * - core synchronizer stretch 31 cycles
     - passes
     - ``core_reset``: ``core reset held only 31 cycles after a one-edge pulse, not 32``
   * - video synchronizer stretch 7 cycles
     - passes
     - ``video_reset``: ``plane frame 10, which a reset should have cut, was kept``
       and ``frame 10, whose sof pixel came in a stretched reset, was not dropped``
   * - fabric synchronizer stretch 11 cycles
     - fails ``fabric_reset``
     - ``fabric_reset``: ``write addressed in cycle 12 of a stretched fabric reset got OKAY``
   * - a pass starts after one skip without comparing the numbers again
     - passes
     - ``registers``: ``vec_out_pass 10 on record 0 of pass entry 10, expected 11``,
       then the records differ from the model
   * - field row 6 taken once block row 1 is done
     - passes
     - ``occlusion``: ``vec_in took 114 records with vec_out held after 2 block rows, expected 98``,
       in both passes
   * - every row from 6 taken one block row early
     - fails ``edges`` (the ``narrow`` case against the model)
     - ``occlusion``: 114 records after 2 block rows and 128 after 3, expected
       98 and 114

Figures
-------

The figures come from ``signoff run signoff/midleton_me.toml -j4 --only
lock,design,bench`` at ce14cff and at 559500c, and from ``--only
lock,design,bench,coverage,mutants`` at 559500c.

.. list-table::
   :header-rows: 1

   * - Figure
     - ce14cff
     - 559500c
   * - bench
     - 12 runs, 17 of 17 items
     - 12 runs, 17 of 17 items
   * - cycles a block (``workload``)
     - 96
     - 96
   * - simulation, all runs
     - 29.4 s
     - 30.1 s (30.9 s in the mutants run)
   * - ``registers``, ``occlusion``
     - 54 us, 26 us simulated
     - 83 us, 31 us simulated
   * - lines, branches
     - 100%, 100% (run 14)
     - 100% (1,366), 100% (554)
   * - mutants, all and control
     - 30 of 30, 19 of 20 (run 14)
     - 30 of 30, 19 of 20

The mutant draw is the same as in run 14, since the RTL did not change, and
so is its one survivor, ``read_lookup_q`` stuck at 1 in
``mme_field_store``, which only makes a backward record leave a cycle
earlier.

The bench with both sets of new checks (this record's and
``10_mutant_draws.rst``) was then run at 7388822 on the netlists of run 15,
whose RTL is the same: ``--only gatesim`` passed 24 of 24 items in 732 s.
Commit 4a1cbdb, with the same bench, passed ``--only lock,design,bench,coverage,mutants`` on the
default draw (30 of 30, 19 of 20, 100% and 100%, 24.2 s of simulation).

What was not checked
--------------------

- The core stretch is measured on the reading that the first ready follows
  the end of a reset by the same delay after a short pulse as after a long
  one. Every long reset of ``core_reset`` gave 5 cycles, but the
  specification does not state it.
- The video stretch is checked at its eighth cycle only, not measured, so a
  longer stretch is not reported.
- The one-stream-ahead case covers one stream for each offset, not all three.
  Offsets of one are driven only across a core reset, by the slipped streams
  of ``core_reset``.
- The intake count relies on a held ``vec_out`` stopping the engine within
  the block row after the last one taken, which the specification does not
  state. A design that buffered a whole block row of records would read one
  field row more and fail the count.
- The intake count reaches field rows 6 and 7 only, the rows of a frame eight
  block rows high. Rows from 8 on are checked by the model comparison of
  ``narrow`` alone.
