Whole sign-off of the frozen design
===================================

The layout of run 7 (commit b6dbf88: frozen RTL and outline, the M8 and M9
mesh) was signed off with ``signoff run signoff/midleton_me.toml --record``
in 22 minutes. It ended ``SIGNOFF OPEN``: 26 checks passed, and only the two
items of ``signoff/pending`` failed.

::

    PASS  slack        36 of 36 items passed, 242 s
    PASS  crossings    12 of 12 items passed, 191 s
    PASS  gatesim      24 of 24 items passed, 837 s
    PASS  drc          3 of 3 items passed, 1258 s
    OPEN  sdc          20 of 22 items passed, 882 s
    OPEN  ir           0 of 2 items passed, 999 s
            fail drop/VDD: 5.4851 % (at most 2.5), 38.4 mV at u_core.u_above_store.u_bank.u_ram (241.896, 23.328)
            fail drop/VSS: 3.1564 % (at most 2.5), 22.1 mV at u_core.u_cur_store.g_bank[2].u_bank.u_ram (57.892, 135.024)
    SIGNOFF OPEN midleton_me (not signed off): 26 passed; open: ir, sdc

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6 (first grid)
     - Run 8 (this run)
   * - setup slack, SS
     - +44.0 ps
     - +47.1 ps
   * - hold slack, FF
     - +3.7 ps
     - +7.5 ps
   * - clock skew, latency, slew
     - 32, 244, 26 ps
     - 39, 246, 29 ps
   * - placed cells
     - 48,046
     - 48,426
   * - power on the workload
     - 87.4 mW
     - 87.3 mW
   * - static IR drop
     - 2.12% (fed over whole straps)
     - 5.49% VDD, 3.16% VSS (fed at the bumps)
   * - DRC, router markers
     - 0, 0
     - 0, 0

``runs/signoff.csv`` holds the main figures of this run for the record check.

Open after this run:

- ``ir``: three banks have no bump of one rail over them and read 3.2 to 5.5%
  (``04_power_grid.rst``). The next step is a bump plan with a pad of each
  rail over every bank, or more M9 straps across the banks.
- ``sdc``: the scan ports in functional mode have no budget in the locked
  limits, while sign-off wants a delay on every port in every mode.

Not judged by this run: antenna rules (the kit has none) and the M8.S.6 and
M8.S.8 markers that the DRC deck reports without judging them (5,959 and 191,
beside the thin M8 straps).
