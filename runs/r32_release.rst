.. ============================================================================
.. r32_release.rst: release run of release 1.3, commit b1a28fa
.. ============================================================================

===========================================================
R32: release run of release 1.3 on a fresh clone of b1a28fa
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit
b1a28fa with build/ empty. Both levels were synthesized from the mended RTL, laid out
and signed off from the committed files alone, each sign-off under the release bars
(``signoff run --release``, which allows nothing open), and the own checks (``make -k
checks``) and the full equivalence proofs (``make equivalence``) ran on the same
layouts. It took 1 h 24 min on 8 threads, of which the partition's sign-off took 28
min and the top's 42 min. A CI run (``.ci/run`` with an empty HOME, on another fresh
clone of the same commit) passed 9 of 9 steps in 20 minutes on other cores during the
release run. Then ``make handoff``, ``make handoff-readback``, ``make bus-plan``, ``make
spare-power``, ``make clock-arrivals`` and ``make doc-tables RUN=R32`` ran on the same
build (sections 4 and 5).

R31 (runs/r31_relayout.rst) had laid both levels out from the same RTL and recorded the
top's figures in runs/signoff.csv, so the record check compared R32's with them (19 of
19 figures at each level). R32's layouts equal R31's in every figure below.

1 Verdicts
==========

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS under ``--release``, 29 checks passed, lock and
                       record among them, nothing open
                       (runs/antenna_partition_signoff.txt)
precoder               SIGNOFF PASS under ``--release``, 30 checks passed, lock,
                       levels and record among them, nothing open
                       (runs/precoder_signoff.txt)
check-scan             PASS, partition chains 857 x 4 and 47; top chains 6,856 x 4,
                       376, 7,007 and 47 flops
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 12.4% partition, 27.0% top (limit 28%)
check-flat             PASS, setup +18.3 ps (func, SS), hold +9.2 ps (func, FF), the
                       memories derated by 0.90 and 1.10
check-outline          PASS, 52.8% partition routed with its spares (limit 53%),
                       channels 4.43 um, 5.88:1
check-port-skew        PASS at every corner: SS 642.0 ps mean, 625.7 to 662.3 ps;
                       TT 509.0 ps, 493.6 to 526.2 ps; FF 432.9 ps, 418.6 to 447.8
                       ps (465 port registers)
check-band             PASS, only the sample path buffers in the south band; the 201
                       north pins at their places
check-spares           PASS, partition 22 clusters (308 cells, 39.5 um2), reach
                       17.64 of 20 um, 924 of 924 pins with access; top 40
                       clusters (560 cells, 71.7 um2), reach 22.11 of 30 um, 1,680
                       of 1,680 pins
flat-budgets           PASS, 36 lines (18 in each mode) at every instance, worst
                       +21.4 ps (``$ring_outputs`` output -min, FF, P4)
equivalence            PASS, partition 6_final, top 1_synth and 6_final proved
                       equivalent to the RTL (full proofs, scan_en = 0)
CI (``.ci/run``)       PASS, 9 of 9 steps (fresh clone of b1a28fa, empty HOME)
=====================  ===========================================================

signoff/pending holds one item, the hand-off readback's model comparison at SS
(section 4).

2 Figures
=========

Sign-off's main figures are given in the following table, against R30's top.

===================================  ===================  ===================  ===================
Figure                               antenna_partition    precoder             precoder, R30
===================================  ===================  ===================  ===================
setup slack, SS                      +16.58 ps            +43.57 ps            +37.25 ps
hold slack, FF                       +9.22 ps             +9.22 ps             +3.63 ps
synthesized cells                    26,468               31,670               31,222
placed cells                         29,110               50,748               48,528
spare cells                          308 (22 clusters)    560 (40 clusters)    574 (41 clusters)
cell area                            4,134.7 um2          7,033.5 um2          6,652.8 um2
spare cell area                      39.5 um2 (0.96%)     71.7 um2 (1.02%)     73.5 um2 (1.10%)
die area                             16,191.7 um2         169,605 um2          169,605 um2
utilization                          52.8%                81.2%                80.9%
wire length                          175,368 um           838,510 um           856,227 um
power of the workload (estimate)     43.1 mW              361.1 mW             361.0 mW
static IR drop (estimate)            0.33%                1.53%                1.53%
DRC violations                       0                    0                    0
line and branch coverage             99.5%, 99.1%         99.6%, 97.8%         99.6%, 97.8%
mutants, all draw                    30 of 30             28 of 30             27 of 30
mutants, control draw                17 of 20             16 of 20             16 of 20
===================================  ===================  ===================  ===================

Power and IR drop rest on the memory's estimated 2.5 mW and timing through a memory
on its typical-only view, derated by 10% (README section 1.2). With eight partitions
the chip holds 283,628 placed cells, 3,024 of them spares, against the estimate of
about 208,000.

The testbench passed 16 of 16 tests on the RTL and on both netlists at each level;
test ``write_wait`` gives a tone latency of 10 cycles and a group loop of 18 cycles at
each of the eight sample ports. Run ``update_edges`` now steps ``sym_first`` across
the forming of a second update's set while a set waits, and run ``update_pause`` pauses
an update whose engine holds each beat until ``chan_ready``; on the RTL before the
mends they fail with 31 and 26,228 errors. The mutant survivors are those of R30
less mutant 26 of the all draw, which is now caught: 0 and 7 (all) and 94, 95, 98 and
99 (control) at the top, 92, 101 and 103 (control) at the partition. runs/r17_tests.rst
gives the reason argued for each from the RTL; for mutant 99 (``!symbol_active`` stuck
at 0 in ``take_first``) an induction on the module showed that ``beat_count`` is 0
whenever no symbol is active, so the mutant changes nothing.

3 What the sign-off checks left out
===================================

Sign-off's notes in this run are those of R30 (runs/r30_release.rst section 3), with
these figures: DRC ran on 37 of the partition's 182 windows and 340 of the top's 1,700,
and 13,309 markers at the partition and 511,878 at the top lie in rules that stock
blocks break too (11 and 19 rules) and are not judged; the rtl check rests 711 of
10,983 compare points at the partition and 246 of 23,394 at the top on 20,000 random
cycles, where ``make equivalence`` gives full proofs. The spare cells stand in the
routed netlists, their outputs driving nothing.

4 Hand-off readback
===================

``make handoff`` wrote the views of doc/integration.rst section 7 into build/handoff/
(none is committed). ``make handoff-readback`` failed in one of its three parts:

=================================  ====================================================
Part                               Result
=================================  ====================================================
timing, 8 sessions                 PASS, every figure equal to sign-off's (0.00 ps,
                                   limit 0.5 ps): partition func setup +16.58 ps at SS,
                                   hold +27.23 (SS) and +9.22 ps (FF); partition shift
                                   setup +51.55 ps; top func setup +43.57 ps, hold
                                   +26.48 and +9.22 ps; top shift setup +205.39 ps,
                                   hold +26.48 and +9.22 ps
abstracts                          PASS, 352 of 352 partition and 502 of 502 top port
                                   bits matched their layouts, macro size equal to the
                                   die
top's models against its netlist   FAIL at SS: 1,990 figures of 500 ports at each of
                                   SS, TT and FF, all within 2.5 ps but one, the
                                   latest fall at ``scan_out[6]`` at SS, 2465.17 ps in
                                   the model against 2462.48 ps in the netlist
                                   (+2.69 ps); worst at TT +1.61 ps and at FF +1.45 ps,
                                   at the same output
=================================  ====================================================

The same output gave +2.31 ps on R30's layout. ``scan_out[6]`` ends the top's
ring-clock chain, and its latest arrival, about 2.46 ns, is the longest output arc of
the top's models. The model is the later of the two, so an integrator's timing of that
output is pessimistic by 2.69 ps against its budget of 4 ns. The miss stands in
signoff/pending, and the readback's limit stays at 2.5 ps.

A probe on R32's build after the run traced the miss. The model writer's own session
(the views mode on R32's routed top, sign-off's SS extraction) timed ``scan_out[6]``
with its port load set to each of the arc's load points less the pin's own 0.06 fF,
and the readback's model session timed the slow model at the same loads. Latest
arrivals at SS, in ps:

=========  ============  ==========  ======  ============  ==========  ======
Load (fF)  Netlist rise  Model rise  Diff    Netlist fall  Model fall  Diff
=========  ============  ==========  ======  ============  ==========  ======
0          2538.66       2541.97     +3.31   2448.08       2452.56     +4.48
10         2555.33       2557.67     +2.34   2462.77       2465.17     +2.40
46.02      2610.95       2614.26     +3.31   2506.10       2510.58     +4.48
92.1       2682.02       2685.32     +3.30   2561.08       2565.56     +4.48
=========  ============  ==========  ======  ============  ==========  ======

The writer's session times the netlist within 0.3 ps of the readback's netlist session
(2555.33 and 2462.48 ps there at 10 fF), but the model's arc lies a near-constant 3.3 ps
(rise) and 4.5 ps (fall) above it at every load point. The three-point load axis lowers
the difference at 10 fF, so the load points are not its cause, as this record had first
supposed. Over the top's outputs at SS the model gives every one of the 630 late
arrivals later than the netlist (core_clk +0.46 to +1.47 ps, ring_clk +1.06 to +2.69 ps)
and 595 of the 630 early arrivals earlier (down to -1.63 ps, the other 35 at most 0.16
ps later). The difference is largest at ``scan_out[6]``, whose path from the ring node's
synchronizer runs through 26 buffers. The model therefore errs towards pessimism in both
directions, by more on a longer path. The cause inside the model writer, which has no
setting for it, was not found. The readback's netlist session gave the same arrival at
0, 5 and 10 fF, which was not explained, so the netlist column comes from the writer's
session. The open timer's model writer, run once a corner on the hand-off netlist, SPEF
and views SDC, gave models that missed the readback by up to 46.6 ps at SS (input hold
checks), so it does not stand in for the writer.

5 Bus plan, spares and clock arrivals
=====================================

``make bus-plan`` measured the 52 legs of doc/floorplan.rst section 5.1 on R32's
routed top, with the memories derated by 10%: worst setup +86.1 ps (Gram gather from
P0), worst hold +21.6 ps (scaled symbols, east station to P4 to P7), longest net 143
um, no feedthrough. The table in doc/floorplan.rst section 5.1 is this run's. ``make
spare-power`` gives the spares' leakage as 0.042 and 0.553 uW at TT and SS in each
partition (0.11% and 0.20% of its cells') and 0.076 and 1.005 uW at the top (0.04% and
0.08%). ``make clock-arrivals`` (one corner a session, sign-off's extraction) gives the
port registers' mean insertion by instance:

==========  ==========  ==========
Instance    SS (ps)     FF (ps)
==========  ==========  ==========
top         629.7       421.8
P0          642.8       437.3
P1          642.0       436.6
P2          642.2       436.9
P3          642.0       436.8
P4          661.5       446.7
P5          661.7       446.9
P6          659.3       445.0
P7          658.9       444.7
==========  ==========  ==========

The east half P4 to P7 comes about 18 ps after the west half at SS (R30: 14 ps) and
10 ps at FF, and the top's own port registers 12 ps before the west half at SS (R30:
about 8 ps after it). Every port register lies inside its corner's target, the nearest
5.7 ps (SS, top, 625.7 against 620 ps) and 3.6 ps (FF, top, 418.6 against 415 ps)
inside the bounds. The middle hub
still stands 10 um west of the taps' midpoint; a hub at the midpoint was not tried.
