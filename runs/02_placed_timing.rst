Placed timing at 34 lanes
=========================

The first placement at 34 lanes (run 3) missed by far more than the 5% of the
period that the trial netlist is allowed at placement:

::

    -186.7 u_core.u_cur_store.write_address[*]/QN -> u_core.u_cur_store.g_bank[*].u_bank.u_ram/ce_in
    -129.2 u_core.u_cur_store.write_address[*]/QN -> u_core.u_cur_store.g_bank[*].u_bank.u_ram/we_in
    -127.3 u_core.u_cur_store.write_address[*]/QN -> u_core.u_cur_buffer.ready_q/D
     -32.6 u_core.u_ref_path.u_aligner.rows[*][*]/QN -> u_core.u_search.g_lane[*].u_lane.count_q[*][*][*]/D

The current store decoded its bank from the top address bits in the same
cycle as the write, and the result went both to the three SRAM enables at the
west end and back to the ``cur_rd`` input buffer. We now keep a one-hot bank
register beside each address, loaded from the next address, so the pop is two
gates deep.

Once that was fixed, a second placement read -67.4 ps from the window register
into the lane counters. Each window bit drives eight lanes across the array,
and its first gate sat 290 ps after the clock before any counting began. Each
31-bit half is now counted as two 15-bit parts in the first lane stage and
joined in the second, which moves four majority levels across the register.
That costs 16 flip-flops a lane, about 540 cells at 34 lanes.

Raising the estimate's margin in synthesis instead was tried once and made
placement worse (-130.4 ps), because the path is set by wire load that the
estimate does not see.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - TNS (ps)
     - Placed cells
   * - 3 (before)
     - -186.7
     - -1,261
     - 44,195
   * - 4 (after)
     - -11.0
     - -12.3
     - 44,947

The remaining path in run 4 runs from the core reset synchronizer to the
``cur_rd`` input buffer's ready, which placement repair and the clock tree
close (run 5).
