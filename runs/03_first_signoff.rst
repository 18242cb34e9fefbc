First whole sign-off
====================

Run 5 took the frozen netlist (``LANES`` = 34, commit 41991a8 for the flow)
to GDS in 3 minutes 50 seconds on 8 threads, and a whole
``signoff run signoff/midleton_me.toml`` then took 23 minutes. It ended
``SIGNOFF FAIL`` with 25 checks passed:

::

    PASS  slack        36 of 36 items passed, 284 s
    PASS  lvs          7 of 7 items passed, 506 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  gatesim      24 of 24 items passed, 967 s
    PASS  clocks       22 of 22 items passed, 971 s
    OPEN  sdc          20 of 22 items passed, 973 s
    PASS  ir           2 of 2 items passed, 1078 s
    PASS  drc          3 of 3 items passed, 1351 s
    PASS  mutants      2 of 2 items passed, 1396 s
    FAIL  structure    5 of 6 items passed, 86 s
    FAIL  crossings    1 of 2 items passed, 213 s
    ERROR record       0 of 1 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +44.0 ps
   * - hold slack, FF (shift mode)
     - +3.7 ps
   * - clock skew, latency, slew
     - 32 ps, 244 ps, 26 ps
   * - placed cells, utilization
     - 48,046, 48.6%
   * - power on the workload
     - 87.4 mW (65.3 mW of it the macros)
   * - static IR drop
     - 2.12%, fed over the block's M9 pins
   * - DRC, router markers
     - 0, 0
   * - line and branch coverage, mutants caught
     - 100%, 100%, 100% (all) and 85% (control)

What failed and what followed:

- ``structure`` listed 64 unread inputs: the AHB byte address, size and
  ``HTRANS[0]``, ``HWDATA[31:30]``, luma bits 7 to 0 and ``vec_in`` bits 63
  to 16. Each is unread by design and is now listed under ``[[allow]]`` with
  its reason.
- ``crossings`` found 1,174 crossings without an entry. They are now listed by
  scheme: the Gray pointers, handshake levels and event toggles as
  synchronizers, the three reset inputs and the reset notices as resets, and
  the FIFO words and held settings and status as qualified data. A partial run
  (``--only structure,crossings``) then passed both checks (12 of 12
  crossing items).
- ``record`` needs ``runs/signoff.csv``, which a whole run with ``--record``
  writes.
- ``sdc`` stays open on the scan ports in functional mode, which the locked
  limits give no budget (``signoff/pending``).
- The IR drop of 2.12% was fed over every M9 strap's full length, which shows
  little. With the specification's feed points the drop is far higher, see
  ``04_power_grid.rst``.

Not checked in this run: the constraints of the chip level around the block,
and hold inside the SRAM models, which have a typical view only.
