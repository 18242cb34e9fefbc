Rebuild on a new machine and more DRC draws
===========================================

Run 15 was ``make signoff`` at commit ce14cff from an empty build folder on a
newly installed build machine. It rebuilt the cell list, synthesis and the
layout to GDS, ran the project's own scripts and then
``signoff run signoff/midleton_me.toml``. It took 29 minutes, of which the
sign-off command took 25.

::

    PASS  slack        36 of 36 items passed, 268 s
    OPEN  sdc          20 of 22 items passed, 958 s
    PASS  ir           2 of 2 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1448 s
    PASS  mutants      2 of 2 items passed, 1467 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN midleton_me (not signed off): 28 passed; open: sdc

Every figure equals run 13's to the last digit: setup slack +23.943 ps at SS,
hold slack +5.968 ps at FF in both modes, 50,197 placed cells, 7,802.6 um2 of
cell area, 87.528 mW, clock skew 42.8 ps and 1.98% of static drop on VDD.
The ``record`` check, which compares these figures with
``runs/signoff.csv``, passed. The only open items are the two ``sdc`` rows of
``signoff/pending``, as before.

DRC draws
---------

The DRC check runs the deck on 116 of the die's 580 windows of 10 um. Two
more draws (``--only drc --seed 1`` and ``--seed 2``, 3 cores each, about 52
minutes each) found no violation either:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Violations
     - Markers in stock-block rules (not judged)
   * - default (run 15)
     - 116
     - 0
     - 35,113
   * - seed 1
     - 116
     - 0
     - 36,640
   * - seed 2
     - 116
     - 0
     - 37,704

The report does not say which windows a draw took, so the overlap between
the draws is not known. Drawn at random, three draws of a fifth each would
cover about half of the die. Draws 3 and 4 were started and stopped after
half an hour because they slowed the other runs, and are not counted.

Hand-off views
--------------

``make handoff`` now also copies the routed database. Each corner's Liberty
view is written in a session of its own. The first row of the ``vec_out_valid``
output arc reads 439 to 455 ps in the slow view and 242 to 248 ps in the fast
one, so the fast view carries the fast clock-to-output.
