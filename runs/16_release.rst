Release 1.0
===========

Run 26 is the release run of commit ecbb974. We cloned that commit into an
empty folder, with an empty build folder beside it, and ran in one go:

::

    make signoff
    signoff run signoff/midleton_me.toml --release
    make handoff
    make view-check
    make -j4 hold-report
    make doc/images/midleton_me_routed.png

It started at 16:26 and ended at 17:16 UTC, 49.8 minutes in all, on the
machine's fixed thread count (8 for synthesis, the flow and the simulator).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``make signoff`` (layout to GDS, own scripts, sign-off)
     - SIGNOFF PASS, 29 passed
     - 27.0 min
   * - ``signoff run ... --release`` on the same build
     - SIGNOFF PASS, 29 passed, release bars
     - 21.1 min
   * - ``make handoff``
     - every view written
     - 57 s
   * - ``make view-check``
     - VIEW CHECK PASS for all three views
     - 15 s
   * - ``make hold-report``
     - 3,367 hold buffers classed, as the flow reports
     - 19 s

Both sign-off runs left nothing open. Frozen, antenna, rebuilt, levels and
faults had nothing to judge. The release run's summary::

    PASS  bench        17 of 17 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 218 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  sdc          22 of 22 items passed, 870 s
    PASS  gatesim      24 of 24 items passed, 886 s
    PASS  ir           2 of 2 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS midleton_me: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script of ``make signoff`` passed: the x-check and its failing
demo, the scan shift of all 16 chains (7,586 flops), the floorplan check, the
instance count (48,686, 101.4% of the planned 48,000), the cell list (0 of
48,686 off the list) and the SLVT share (5.32%).

Figures
-------

Every sign-off figure of run 26 equals run 24's, which built the same RTL,
constraints and flow from another empty folder. Only the simulator's time
differs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
   * - setup slack, SS, functional
     - +100.1 ps
   * - hold slack, FF, functional
     - +9.1 ps (scan hop into ``u_luma_fifo.g_entry[4].word[11]``)
   * - hold slack, FF, shift
     - +2.7 ps (``fabric_rst_n`` into its synchronizer)
   * - clock skew, port skew
     - 35.7 ps, 26.1 ps
   * - placed cells, of them hold buffers
     - 48,686, 3,367
   * - synthesized cells
     - 41,258
   * - cell area, utilization
     - 7,702.5 um2, 48.9%
   * - die area
     - 53,788.9 um2 (goal at most 53,789)
   * - wire length
     - 448,880 um
   * - power at TT, of it in the SRAMs, leakage
     - 87.3 mW, 65.3 mW, 1.7 mW
   * - static IR drop
     - 1.98% VDD, 1.19% VSS
   * - Vt share
     - RVT 88.41%, LVT 6.27%, SLVT 5.32%
   * - DRC
     - 0 violations in 116 windows, 36,102 stock-rule markers not judged
   * - coverage, mutants
     - 100% lines and branches, 30 of 30 and 19 of 20 (control)

Hand-off views and their check
------------------------------

``make handoff`` wrote the routed database, GDS, abstract LEF, the functional
Liberty at SS and FF and the shift Liberty at SS, the netlist, the SPEF, the
SDC of both modes, the approved list with its off-list report (0 of 48,686)
and the Vt report. ``make view-check`` then read each Liberty view back as one
cell and compared it with flat timing of the same layout
(*Hand-off timing views against flat timing*)::

    VIEW CHECK PASS func_slow: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS func_fast: 0 faults, 684 ports, 3 not judged
    VIEW CHECK PASS shift_slow: 0 faults, 684 ports, 0 not judged

The largest difference at a judged port was 1.11 ps (``ahb_hrdata[11]``,
output arrival, shift slow). The three not judged in functional mode are the
raw resets, which carry the hold exception.

Open and estimated
------------------

- DRC ran on the default draw of 116 of 580 windows. After the release run,
  two more draws on the same build (run 27, ``--only drc --seed 1`` and
  ``--seed 2``, 3 cores each, about 35 minutes each) found no violation either,
  with 37,713 and 38,876 markers in stock-block rules not judged. The report
  does not say which windows a draw took, so the overlap between the three
  draws is not known. Drawn at random, three fifths of the die would cover
  about half of it.
- The 36,102 markers in stock-block rules are reported, not judged.
- The SRAM views are typical only, so the timing and power figures through
  the SRAMs are estimates.
- Survivor 101 of the control draw (``read_lookup_q`` stuck at 1 in the field
  store, numbered 100 before the plane writer change) stays. It makes a
  record leave a cycle earlier, a latency that the specification leaves free
  (*Mutant draws 1 and 2*).
- Hold at the reset ports in shift mode is +2.7 ps, and inside the block in
  functional mode +9.1 ps.
- The LEF, GDS and netlist of the hand-off were copied from the run and not
  checked again beyond sign-off's own reading of the GDS.
