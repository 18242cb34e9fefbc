Interface contention checks
===========================

The interface note now gives the outcome wherever two requests meet on one
register or resource (*Midleton-ME interface*, Requests that meet). Most
outcomes were already exercised by the bench. We added three checks to
existing runs for some that were not. One of them made the ``luma`` run fail
on the plane writer, whose valid stayed high in the first cycle of a core
reset, and the RTL was then changed so that the port withdraws the word
(last section).

Back-to-back setting writes
---------------------------

The ``registers`` run ends with three passes of ``small`` whose settings were
written by transfers in consecutive cycles. Two writes to ``FRAME_SIZE``, a
wrong size and then the right one, put the second in the cycle in which the set
of the first starts, and the same follows for ``PENALTY_LO``. A burst of twelve
writes then sets all six registers wrong and then right. Each pass is started
12 fabric cycles after the last write, the bound that the interface gives for a
write to reach the core, and its records must match the model.

Clear against a new event
-------------------------

The ``registers`` run also sets ``DIRECTION_MISMATCH`` with its interrupt
enabled, clears it with a write, and sends a second mismatch timed to arrive
at the clearing edge or one edge after it, four trials each. Reads back to
back after the write place the arrival, and ``ahb_irq`` is sampled after every
``fabric_clk`` edge. At the clearing edge the bit must stay set and
``ahb_irq`` must stay high. One edge later ``ahb_irq`` must be low for exactly
one cycle. The run prints::

    clear against a new event: 4 at the clearing edge, 4 one edge later

Plane word at a core reset
--------------------------

The ``luma`` run now ends with two core resets that come while a word waits on
``plane_wr`` with ``plane_wr_ready`` low. In the first the ready stays low and
the word must be dropped. In the second the ready is high at edge 3 only and the
word must be taken there. Both check that ``plane_wr_valid`` is still high after
edge 2 and low after edges 3 and 4.

Our own checks pass, but the run fails on the bench's existing check that every
output valid is low from the sample at edge 3, which holds ``plane_wr_valid`` to
the earlier text of the interface::

    ERROR 27375.705 ns [luma] an output valid is 01 while the core is in reset
    ERROR 31087.162 ns [luma] an output valid is 01 while the core is in reset

``plane_wr_valid`` is a register with a synchronous reset, so it falls at edge
3, while the readies and ``vec_out_valid`` are gated with the reset and fall at
edge 2. A sink that holds its ready low when the reset comes sees this on every
core reset, and the earlier runs never did. The run is left failing and is
listed open in ``signoff/pending``, while coverage and mutants, which need
every run to pass, still fail. Either the
check takes ``plane_wr_valid`` from the sample at edge 4, if a word that leaves
in the first reset cycle is acceptable, or the plane writer gates its valid with
the reset as the vector output does, which is an RTL change after the freeze.

Failing demos
-------------

Each check was run on a copy of the RTL outside the repository with one change.
"Before" is the bench of 264af2e on all twelve runs, "now" is the bench of this
change on the run named. All runs were made with the simulator of ``tools/``.

.. list-table::
   :header-rows: 1

   * - Copy of the RTL
     - Before
     - Now
   * - a write in the cycle in which a set starts is lost (``set_pending``
       cleared by the start)
     - passes
     - ``registers``: ``pass entry 121 (pass 0) record 0``, cost 78 class 4
       against 74 class 1, on all 12 records
   * - ``ahb_irq`` held low in the cycle after every write to ``EVENTS``
     - passes
     - ``registers``: ``clear against a new event, trial 1: event at the
       clearing edge, irq low 1 cycles``, in all four such trials
   * - ``plane_wr_valid`` cleared one edge later, at edge 4
     - passes
     - ``luma``: ``plane word held through a core reset: plane_wr_valid 1 and 0
       after edges 3 and 4``
   * - ``plane_wr_valid`` gated with the reset, falling at edge 2
     - passes
     - ``luma``: ``plane_wr_valid low after edge 2`` and ``0 words taken up to
       edge 3, expected 1``

In the first copy the ``FRAME_SIZE`` pair came through, because the first set
of the ``PENALTY_LO`` pair carried the lost size, and the ``PENALTY_LO`` write
was lost in its place. The last copy passes the bench's existing check and
fails only ours.

Figures
-------

The bench figures come from ``signoff run signoff/midleton_me.toml -j2 --only
lock,design,bench`` at 183ad1f (the back-to-back check alone), ba9fde4 (with
the plane word check) and 7b5e88b (all three checks). The simulated times come
from single runs of each test with the simulator, and they do not depend on
the simulator or the cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - 264af2e
     - 183ad1f
     - ba9fde4
     - 7b5e88b
   * - bench
     - not repeated
     - 17 of 17 items
     - 16 of 17 items, ``luma`` fails
     - 16 of 17 items, ``luma`` fails
   * - simulation, all runs, on two cores
     - not repeated
     - 25.0 s
     - 28.6 s
     - 27.7 s
   * - ``registers`` simulated
     - 87.7 us
     - 90.2 us
     - 90.2 us
     - 91.4 us
   * - ``luma`` simulated
     - 27.2 us
     - 27.2 us
     - 34.6 us
     - 34.6 us

With ``luma`` failing, ``--only lock,design,bench,coverage,mutants`` at ba9fde4
gave no coverage or mutant figures, since both need every run to pass with no
mutant on. Coverage and mutants were not run at the other commits, so the
mutant draw was not repeated on the new checks.

Plane writer in a core reset
----------------------------

The specification holds every output valid low while the core is in reset
(*Midleton-ME interface*, Streams), and the bench checks that from the sample
at edge 3. ``plane_wr_valid`` was a register with a synchronous reset, so it
fell at edge 3, one edge after the readies and ``vec_out_valid``. A word that
waited on ``plane_wr`` was still offered in the first cycle of the reset, and
taken at edge 3 when the ready rose there. The plane writer now gates its
valid with the synchronized reset, as the vector output does, and the FIFO
side still follows the registered valid, so only the port changes.

The new check expects the word to be withdrawn at edge 2 and never taken:
``plane_wr_valid`` must be 1 after edge 1 and 0 after edges 2 to 4, and no
word may be taken up to edge 3, with ready held low or raised for edge 3.
With the bench of this change, the RTL before it fails ``luma`` as the record
above says, and the fixed RTL passes every run
(``--only design,bench -j4``, 17 of 17 items)::

    ERROR 27375.705 ns [luma] an output valid is 01 while the core is in reset
    ERROR 27376.692 ns [luma] plane word held through a core reset: plane_wr_valid 100 after edges 2 to 4
    ERROR 31087.212 ns [luma] plane word with ready at edge 3 of a core reset: 1 words taken up to edge 3, expected 0

The fixed run prints::

    plane word held through a core reset: plane frame 19 cut after 0 of 6 words
    plane word with ready at edge 3 of a core reset: plane frame 22 cut after 0 of 6 words

The last two rows of the demo table above describe the check before this
change, which expected the word at edge 3.

What was not checked
--------------------

- The bounds of 12 fabric cycles for a write to reach the core and for
  ``STATUS`` to follow the core, and of 10 fabric cycles for an event, come
  from reading the crossings. The back-to-back check starts its passes at the
  first bound but cannot see how close to it the set arrived.
- The outcomes that rest on reading the RTL alone are a write to
  ``IRQ_ENABLE`` against an event, a read of ``STATUS`` against a new copy,
  the order of ``PASS_DONE`` and ``STATUS``, a fabric or core reset against a
  settings or status transfer, a video reset against a word already on
  ``plane_wr``, and the loss of events at a reset of their domain.
- The plane checks of ``core_reset`` and of the earlier core reset in
  ``luma`` allow no word of a cut frame after edge 2, which the interface now
  gives too. No word waited on ``plane_wr`` at those resets.
