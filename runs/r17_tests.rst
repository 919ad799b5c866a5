.. ============================================================================
.. r17_tests.rst: testbench runs for the listed mutant survivors
.. ============================================================================

===============================================
R17: testbench runs for the listed survivors
===============================================

R06 listed reachable mutant survivors as weaknesses: a partition's STATUS bit 1 set in
no run, no core-reset sweep across a partition's register access, and a top control
draw exactly at the bar. Commit 02ac7f8 had already closed the first and the third, so
the scores of R06's table no longer held. Commit 09941b5 adds three runs from the
specification:

- ``write_wait`` sends an update one group at a time, with a single ZF read after
  each, and finds the offset at which each partition's ZF write meets the read. The
  bench prints the tone latency and the group loop at each of the eight sample ports
  and checks them against 15 and 23 cycles, with the tone latency equal at all eight.
- ``reset_sweep`` adds a core-reset sweep across P7's register access, at the far end
  of the ring from P0's.
- Every run ends with the table of the eight ports, so the workload gives the same
  figures over 9,828 tones a port.

Sign-off's function checks (lock, design, bench, coverage, mutants) were run on the
top at commit 09941b5, and the partition's scores are those of the whole run R16.
The scores are given in the following table.

====================  ===================  ===================  ======
Level, draw           R06 (d71a5dc)        R17 (09941b5)        Needed
====================  ===================  ===================  ======
top, all              27 of 30             27 of 30             26
top, control          14 of 20             15 of 20             14
partition, all        27 of 30             30 of 30 (R16)       26
partition, control    17 of 20             17 of 20 (R16)       14
====================  ===================  ===================  ======

The new runs catch no further mutant of this draw. Each survivor was then read in the
RTL and the specification, and none of the verdicts below was proved by a tool. One
of them (107) was reachable and seen at the ports, so ``eta_window`` got a better test
(commit 07fa3fa): its two-eta steps and its check of ``cu_in_ready`` around each swap.
The release run gives the scores of the new testbench.

The verdict on each survivor is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 24 12 56

   * - Mutant
     - Change (short)
     - Verdict
     - Reason
   * - 0 (top)
     - symbol_scaler.v:266, bit 1 of value_length forced to 1 in the mux after bit 24
     - unreachable
     - The forced bit survives only when stage3_value is below 2^25, so the length is at most 27 and length_excess (line 270) can reach 0 only for j of -13 or less. j is newton_j[4:0] (reduce_invert.v lines 743 and 856), which is floor((len(E) - 15) / 2) for a nonzero energy E of at most 35 bits and therefore at least -7, so gain_exponent is clamped to 0 in both designs (line 273). Argued, not proved.
   * - 7 (top)
     - reduce_invert.v:138, negative saturation of column_c1 becomes 0x0000 instead of 0x8000
     - unreachable
     - column_c1 reaches inv_data only with round_valid (line 949), and round_p1 is then product_2 from the load_coef operands newton_u and coef_x1, both with zero top bits (lines 569 and 570). round_p1 is therefore never negative, shifted[36] is 0 and the mutated arm is never selected when its result is used.
   * - 26 (top)
     - symbol_scaler.v:384, waiting_pair loaded at results 0 to 14 instead of result 15
     - not observable
     - waiting_pair changes up to 15 cycles early, and after a forming cut off by form_stop it holds the newer done_pair. It is read only at a swap (line 423), which needs waiting_ready, and form_start clears waiting_ready (line 364) until result 15 of the same forming sets it. done_pair changes only after a PHASE_DONE cycle, in which form_stop is high, so it has one value at every result of a completed forming.
   * - 94 (top)
     - reduce_invert.v:258, feed_index cleared in every phase but ENERGY and ROOTS, held in ENERGY
     - unreachable
     - In the original design feed_index is 0 in every phase but ROOTS, because ROOTS always makes 16 increments and wraps it to 0 (lines 266 to 269). start_in cannot interrupt ROOTS, because the distributor holds the next first beat until pair_sent (channel_distributor.v line 260), so the mutant gives the same value in every cycle. Argued, not proved.
   * - 95 (top)
     - update_writer.v:84 in u_partition_6, update_pair loaded from next_pair every cycle
     - not observable
     - update_pair takes a new pair when the pair beat arrives instead of at the next update_first. It is read only through beat_pair with beat_valid and through zf_written with done_pending, and next_pair is stable during every update, because the pair beat follows all done beats and is registered two cycles after pair_sent, two cycles before the next update's first beat reaches the partition.
   * - 98 (top)
     - gram_partial.v:52 in u_partition_3, held set 0 of user a also captured in odd groups
     - not observable
     - Set 0 of word_a is overwritten by the odd group's capture, which reaches partition 3 at least 25 + user_a[3:1] beats after the even group's last beat. The even group's Gram products are done by then, and its column b beat is used 4 cycles before that capture at the earliest (ZF write met at offset 25 in write_wait, equal 4-cycle symbol and channel paths), and the next even group captures set 0 again before any read. Argued, not proved, as it rests on that 4-cycle margin at the full channel rate.
   * - 99 (top)
     - symbol_scaler.v:73, take_first requires beat_count == 0 alone
     - unreachable
     - In every reachable state, beat_count is 0 whenever symbol_active is low. Reset and a framing error clear both, last_beat clears symbol_active as beat_count wraps from 7 to 0, and beat_count changes only through take_first or take_beat, which set or need symbol_active. The mutated condition therefore equals the original.
   * - 107 (top)
     - symbol_scaler.v:144, form_stop never asserted
     - reachable, now caught
     - A set already being formed when the top requests energies is completed, although section 6.3 of the interface requires it to be formed again at completion. A second eta set sent right after the first then ends in a waiting set whose eta comes from both. Commit 07fa3fa adds such steps to ``eta_window``, which must show one whole set in every window symbol, and with the term removed by hand in a copy the run fails at offsets 25 to 33.
   * - 92 (partition)
     - antenna_partition.v:259, partial_done loses its reset
     - not observable
     - partial_done can differ only at the first reset edge, where it takes operand_done instead of 0. product_done is held at 0 by its own reset on that edge, and by the second reset edge partial_done is 0 again. The partition reset passes the top's synchronizer, bus_reset_n and a symbol station, so it always lasts at least two edges (section 7.3 asks for 64), and only a one-cycle pulse on the partition's own core_rst_n would show the change.
   * - 101 (partition)
     - update_writer.v:265, gram_data set to 1 in idle cycles instead of holding
     - not observable
     - gram_valid is unchanged, and gram_data differs only while gram_valid is low, where section 8.2 defines no value. reduce_invert reads gram_data_in only under gram_pick (line 298) or with all eight valid bits in the energy phase (line 180), so no top-level port shows it, but the partition's own gram_data port does.
   * - 103 (partition)
     - gram_partial.v:34, user a channel captured in updates without a valid pair
     - not observable
     - The held word_a registers then change during updates without a pair. They are read only by the Gram products, which start only with pair_valid (line 94), and by zf_former on coefficient beats, which the top sends only for updates with a pair. Each such read follows a fresh capture in the same group.
