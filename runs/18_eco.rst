ECO of release 1.1 on the 1.0 layout
====================================

Release 1.1 changes the settings crossing so that a fabric reset no longer
clears a set that the core may be capturing (``17_settings_reset.rst``): the
enable of ``u_settings.u_set_held_gate`` goes from ``set_start |
~fabric_rst_n`` to ``set_start & fabric_rst_n``, and the held set loses its
reset, which could no longer be clocked. The change is made
as a functional ECO on the routed layout of release 1.0, not as a new layout.
``make eco`` does it from committed files:

1. ``make base`` extracts commit ecbb974 (release 1.0) with ``git archive``
   into ``build/base`` and runs its own flow there to the final database. The
   rebuilt ``6_final.def`` and synthesis netlist are byte for byte those of
   run 26.
2. The equivalence tool compares the 1.0 synthesis with the 1.1 synthesis,
   registers paired by name. 92 of 17,403 compare points differ: the enable
   of ``u_settings.u_set_held_gate.u_icg`` and the data inputs of the 91
   ``set_held`` registers behind it. No other register's next state differs
   (``build/eco/points.txt``).
3. ``scripts/eco_patch.py`` copies those pins' fan-in cones from the 1.1
   synthesis, back to register outputs: for the enable an ``AND4x1`` of
   ``set_request``, ``set_ack_sync``, ``set_pending`` and the fabric reset
   (the last two through an ``INVx1`` and an ``INVx2``), and for each data input an ``INVx1``
   from its register's ``QN``, where 1.0 gated it with the reset.
4. ``flow/eco.tcl`` loads the 1.0 ``6_final.odb``, adds the 94 gates,
   rewires the 92 pins, removes the gates that then drive nothing, places each
   new gate on the run of decap fill nearest its load without moving any other
   cell, fills the gaps again, reroutes the touched nets incrementally and
   writes the database. The flow's own fill, final report (extraction) and GDS
   steps follow in the flow variant ``eco``.

A first form of the fix changed only the enable and kept the held set's
reset branch, which the closed gate made unreachable. Its ECO was three gates
in and one out, but coverage found the dead branch (``17_settings_reset.rst``),
so the branch was removed and the ECO grew to the data inputs. Run 29 was
``--only logic,timing`` on the ECO layout of the committed fix, with every
check passed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``frozen``)
     - Value
     - Cells
   * - cells added
     - 94
     - 92 ``INVx1`` (R), one ``INVx2`` (R), one ``AND4x1`` (R), named ``eco_*``
   * - cells removed
     - 91
     - 81 ``NOR2x1``, 9 ``AND2x2`` and one ``AO21x1`` (R), the old reset gating
       and enable, listed under ``except``
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     -
   * - nets rerouted
     - 301
     - sign-off's count; the script destroyed the wires of 210 nets, those
       whose pins changed, and the router rerouted those crossing them

Each new gate took the run of decap fill nearest its load, 1.2 um away at
most, and ``ECO_FILL_*`` cells fill what remains of those runs and the sites
of the removed gates. ``frozen`` does not count fill cells. The router ended
with 0 violations and no antenna fault, and left the same 5 stock markers
among cells as in 1.0.

The layout has 48,689 placed cells (48,686 in 1.0), and the cell area falls
from 7,702.5 to 7,698.7 um2. SLVT stays at 5.32% and no cell is off the
approved list.

Timing
------

Sign-off slack in ps, 1.0 (run 26) and 1.1 (run 29):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - func SS
     - +100.1
     - +100.1
     - +22.3
     - +22.3
   * - func TT
     - +211.4
     - +212.4
     - +17.3
     - +17.3
   * - func FF
     - +258.1
     - +258.4
     - +9.1
     - +9.1
   * - shift SS
     - +4,967.3
     - +4,967.3
     - +22.3
     - +22.3
   * - shift TT
     - +5,183.3
     - +5,183.3
     - +9.6
     - +10.0
   * - shift FF
     - +5,304.2
     - +5,304.2
     - +2.74
     - +2.44

The worst paths are elsewhere, and none moved by more than 1 ps. The worst
shift-mode hold at FF, ``fabric_rst_n`` into its synchronizer, lost 0.3 ps,
since the synchronizer's output now drives one more inverter. On the patched
pins themselves, the enable has +2.10 ns of setup at SS (2.01 in 1.0) and the
data inputs +30.1 ps of hold at FF (34.3 in 1.0), on ``set_held[61]`` from
``penalty_hi[12]``.

Power, IR drop and DRC
----------------------

Run 31, the whole ``make signoff`` of e9e0c9a from a clean clone with an
empty build folder, ended SIGNOFF PASS with 30 checks passed and every own
script passing (28.4 minutes, the base and ECO included). ``--release`` on the
same build passed too (24.4 minutes), and ``--record`` wrote 1.1's figures
into ``runs/signoff.csv`` (22.1 minutes). Against run 26:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 26)
     - 1.1 (run 31)
   * - static IR drop, VDD
     - 1.98% (13.9 mV)
     - 1.98% (13.9 mV)
   * - static IR drop, VSS
     - 1.19%
     - 1.19%
   * - power at TT
     - 87.290 mW
     - 87.290 mW
   * - DRC violations in the sampled windows
     - 0
     - 0
   * - markers in stock rules, not judged
     - 36,102
     - 36,110
   * - wire length
     - 448,880 um
     - 448,998 um

Run time
--------

On 8 threads, ``make base`` rebuilt the 1.0 layout from synthesis to GDS in
3 min 33 s, and ``make eco`` then took 35 s from the equivalence to the GDS.
The ECO's detailed routing took 1.7 s. A new layout of the 1.1 RTL would
take the same 3.5 minutes as the rebuild, but would move every cell, rebuild
the clock tree and repeat the hold repair. The ECO keeps the signed-off
placement, tree and wiring of 1.0 except for the nets above.

Not checked here
----------------

- The ECO keeps the 1.0 layout, so the 3,367 hold buffers and the margins of
  1.0 stay as they were (``12_hold_buffers.rst``).
- The patch script copies only combinational cones back to registers, ports
  and clock gates. A change that adds registers, or a cone with a constant,
  stops it with an error, and was not needed here.
