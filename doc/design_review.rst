.. ============================================================================
.. design_review.rst: review findings, fixes and covering tests
.. ============================================================================

=====================================
Sandstone-PRC precoder: design review
=====================================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the requirements and
the plan, and who worked concrete cases through it. A second set of cases was raised
later against the plan. Further faults were found while the specification and the
reference model were written. Each finding below is fixed in the specification
(doc/plan.rst, doc/interface.rst) and names the test or run that covers it. Bench runs
are those of ``precoder_tb`` (``+test=NAME``).

2 First review of the plan
==========================

The findings of the first review are listed in the following table.

====  ========  ==========================================  ============================================  ==========================
No.   Severity  Failing case                                Fix                                           Covered by
====  ========  ==========================================  ============================================  ==========================
1     high      An update starting at tone 1,000 switches   An update pair and a precoding pair. The      bench ``update_pause``
                the pair on its first beat while ZF rows    gains, the pair and the output shift change
                and gains still belong to the old pair.     together at a ``sym_first`` after a
                                                            completed update. ``chan_ready`` is low
                                                            during a symbol, and a symbol that starts
                                                            during a paused update sets STATUS bit 0.
2     high      Back-to-back updates: group 0's Gram of     ``chan_ready`` stays low after an update's    bench ``update_pause``
                the second update uses the old pair.        last beat until the chosen pair is
                                                            registered in all eight partitions.
3     high      NCB users 21.4 dB low (energy summed over   E is averaged over the groups. The gain is a  bench ``gains``
                137 groups), and nu overflows Q1.15 for     Q1.15 mantissa and a per-user exponent that
                weak users.                                 travels with the symbol.
4     high      eta before the first update: pair users     Gains are zero until an eta set and an        bench ``update_pause``,
                precoded from unwritten ZF rows, NCB users  update have both completed. nu = 0 for
                with 1/sqrt(0).                             E = 0.
5     medium    Pair (0,1) with user 1 unscheduled gives    The pair is chosen among users with E > 0.    bench ``gains``
                zero weights for user 0.                    A degenerate Gram falls back to unit-norm
                                                            conjugate columns.
6     medium    An eta message stalled after word 3 is      A set is complete only when whole; the swap   bench ``update_restart``
                half swapped in.                            takes it at the next ``sym_first``;
                                                            ``cu_in_ready`` is low while it waits.
7     medium    Eight ring writes change the output shift   The output shift is held once at the top,     bench ``update_restart``
                on different tones at the eight antennas.   carried with the symbols and taken at
                                                            ``sym_first``.
8     medium    Core reset at beat 4,000 misfiles the rest  After reset and after a framing error, beats  bench ``reset_core``
                of the update.                              are dropped until ``chan_first``; a
                                                            ``chan_first`` in mid-update restarts it.
9     medium    Outline sized from the synthesized area     The outline is sized from the expected        floorplan check in CI,
                lands at 55 to 61%.                         routed area.                                  run table
10    medium    LANES = 4 as copies idles eight             LANES = 2 unless the partition is more than   first synthesis, run table
                multipliers.                                15% under its estimate.
11    medium    IR split gives the partition the share the  0.5% in a partition, 2.5% at the top, fed     signoff ir at each level
                top needs.                                  along the M9 straps under each bump.
12    low       Stations every 250 um cost 1,800 flops.     500 um a cycle; one station on the symbol     bus plan, routed stage
                                                            and channel buses, none on gather and         slack
                                                            return.
====  ========  ==========================================  ============================================  ==========================

3 Second review of the plan
===========================

The cases raised against the plan later are listed in the following table.

====  ========  ==========================================  ============================================  ==========================
No.   Severity  Failing case                                Fix                                           Covered by
====  ========  ==========================================  ============================================  ==========================
13    high      The gap of 8,768 beats plus the group loop  Completion is defined to the gains formed     bench ``update_edges``
                ends before the update completes, so the    and the pair registered, and bounded at 256
                first symbol of the slot keeps the old      cycles after the last beat. The bench sends
                gains over new ZF rows.                     ``sym_first`` exactly 256 cycles after it.
14    high      Partitions load the new pair before the     The active pair travels on the symbol bus     bench ``update_edges``
                scaler swaps gains, when completion and     with every beat, from the same register as
                ``sym_first`` meet within a few cycles.     the gains, so both change on one beat. The
                                                            done beats tell the top that every ZF row
                                                            is written.
15    high      The far sample ports miss the 320 ps        A clock plan with a trunk from the west edge  flat timing, port skew
                output delay, and a balanced tree makes     and the insertion delay agreed at the port
                hold at the north ports hard.               registers (doc/floorplan.rst).
16    high      A restart leaves an old group's             The restarting beat is held until every       bench ``update_restart``
                coefficients in the loop, which shift the   credit is back and 32 more cycles have
                ZF rows.                                    passed; sums and counts are then cleared.
17    high      A completed update's pair is lost when the  The waiting set holds the pair with which     bench ``update_edges``
                next update starts before ``sym_first``.    the completed update's Gram sums and ZF
                                                            rows were computed, the one chosen by the
                                                            update before it.
18    medium    The first update after reset, or one with   The pair has a valid bit. With no pair every  bench ``workload``,
                one live user, has no defined pair.         user is precoded by NCB. The first update     ``gains``
                                                            after reset therefore runs without ZF.
====  ========  ==========================================  ============================================  ==========================

4 Found while specifying
========================

The faults found while the specification and the model were written are listed in the
following table.

====  ========  ==========================================  ============================================  ==========================
No.   Severity  Failing case                                Fix                                           Covered by
====  ========  ==========================================  ============================================  ==========================
19    high      All partitions finish their last ZF write   Energy beats are sent in lockstep on a        bench ``workload``
                on the same cycle, so their energy beats    request from the top, which sums the eight
                collide at the reduce unit.                 beats of each cycle.
20    medium    In four-state simulation, unwritten         A live bit on the symbol bus forces the       four-state run of
                memories times a zero gain give unknown     sample to 0 until the first set is live.
                samples before the first update.                                                          ``update_pause``
21    medium    The group loop cannot be seen at the        The top measures every group's loop and       bench ``workload``,
                ports, so the bench cannot measure it.      keeps the longest in LOOP_MAX. A single ZF    ``write_wait``
                                                            read after each group finds each
                                                            partition's lag behind the earliest.
22    low       conj(h) of a Q value of -1.0 is +1.0,       The conjugate is folded into the products,    bench ``write_wait``
                which does not fit 16 bits.                 which are exact.
23    medium    A ZF read on every beat keeps the ZF        The ZF word is read once a tone, at beat 0.   bench ``update_pause``
                memory busy for a whole symbol at full
                rate, so ZF writes of a paused update
                wait a symbol.
24    medium    An eta set that arrives while the next      Gains are not formed while the nu bank is     bench ``eta_window``
                update's nu values are being written forms  rewritten. Such an eta set is formed at the
                a set from two updates' nu, which a         update's completion, and forming in progress
                ``sym_first`` just before completion        is stopped.
                swaps in.
====  ========  ==========================================  ============================================  ==========================
