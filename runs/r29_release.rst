.. ============================================================================
.. r29_release.rst: release run of release 1.1, commit db9458a
.. ============================================================================

===========================================================
R29: release run of release 1.1 on a fresh clone of db9458a
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit
db9458a with build/ empty. Both levels were synthesized, laid out and signed off from
the committed files alone, each sign-off under the release bars (``signoff run
--release``, which allows nothing open), and the own checks (``make -k checks``) and
the full equivalence proofs (``make equivalence``) ran on the same layouts. It took 2 h
4 min on 8 threads; a CI run (``.ci/run`` with an empty HOME, on another fresh clone
of the same commit) passed 9 of 9 steps on other cores during its first half hour.
Then ``make handoff``, ``make handoff-readback``, ``make bus-plan``, ``make
test-handoff-readback`` and ``make clock-arrivals`` ran on the same build (section 5).

Before it, trial layout T5 (section 4) laid out the top with the clock trunk's middle
hub 10 um west, and the top's figures of runs/signoff.csv were recorded from T5; R29
rebuilt the same layouts, so the record check compared them.

1 Verdicts
==========

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS under ``--release``, 29 checks passed, nothing
                       open (runs/antenna_partition_signoff.txt)
precoder               SIGNOFF PASS under ``--release``, 30 checks passed, levels
                       and record among them, nothing open
                       (runs/precoder_signoff.txt)
check-scan             PASS, partition chains 857 x 4 and 47; top chains 6,856 x 4,
                       376, 6,709 and 47 flops
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 16.6% partition, 26.8% top (limit 28%)
check-flat             PASS, setup +11.1 ps (func, SS), hold +8.0 ps (func, FF)
check-outline          PASS, 52.6% partition routed (limit 53%), channels 4.43 um,
                       5.88:1
check-port-skew        PASS at every corner: SS 639.0 ps mean, 628.9 to 647.3 ps;
                       TT 509.6 ps, 502.3 to 515.7 ps; FF 435.0 ps, 425.2 to 443.1
                       ps (465 port registers)
check-band             PASS
flat-budgets           PASS, 36 lines (18 in each mode) at every instance, worst
                       +20.1 ps (``sample_*`` output -min, FF, P1)
equivalence            PASS, partition 6_final, top 1_synth and 6_final proved
                       equivalent to the RTL (full proofs, scan_en = 0)
CI (``.ci/run``)       PASS, 9 of 9 steps (fresh clone of db9458a, empty HOME)
=====================  ===========================================================

signoff/pending holds no item.

2 Figures
=========

Sign-off's main figures are given in the following table. The partition's equal
those of R26 and R28; the top's equal trial T5's.

===================================  ===================  ===================
Figure                               antenna_partition    precoder
===================================  ===================  ===================
setup slack, SS                      +11.77 ps            +32.25 ps
hold slack, FF                       +9.72 ps             +8.03 ps
placed cells                         29,117               47,453
cell area                            4,111.1 um2          6,595.2 um2
die area                             16,191.7 um2         169,605 um2
utilization                          52.6%                80.9%
wire length                          175,490 um           811,219 um
power of the workload (estimate)     43.0 mW              359.8 mW
static IR drop (estimate)            0.33%                1.52%
DRC violations                       0                    0
line and branch coverage             99.5%, 99.1%         99.6%, 97.8%
mutants, all draw                    30 of 30             27 of 30
mutants, control draw                17 of 20             16 of 20
===================================  ===================  ===================

The top's worst setup path is an input, ``cu_in_data[1]`` to
``u_cu_port.port_cu_data[1]``, through nine hold buffers (runs/precoder_timing.txt).
Power and IR drop rest on the memory's estimated 2.5 mW and timing through a memory
on its typical-only view, derated by 10% (README section 1.2). With eight partitions
the chip holds 280,389 placed cells against the estimate of about 208,000.

The testbench passed 16 of 16 tests on the RTL and on both netlists at each level;
test ``write_wait`` gives a tone latency of 10 cycles and a group loop of 18 cycles at
each of the eight sample ports. The mutant survivors are the same as in R19: 0, 7 and
26 (all draw) and 94, 95, 98 and 99 (control) at the top, 92, 101 and 103 (control) at
the partition; runs/r17_tests.rst gives the reason argued for each from the RTL, which
was not proved.

3 What the sign-off checks left out
===================================

Sign-off's notes in this run, at both levels unless named:

- DRC ran on the windows that sign-off draws, 37 of the partition's 182 and 340 of the
  top's 1,700, not on the whole die. 13,436 markers at the partition and 504,194 at the
  top lie in rules that stock blocks break too (11 and 19 rules) and are not judged.
  The memories are black boxes with no layout, taken as their LEF pins.
- LVS: the kit has no LVS deck; the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. At the top the partition was traced to its pins
  and not checked inside.
- The rtl check compared only with ``scan_en`` = 0 and left the scan outputs out; it
  is not a full proof: at the partition 710 of 10,983 compare points (the MAC lanes'
  products) and at the top 244 of 22,500 (``reduce_invert``) rest on 20,000 random
  cycles. ``make equivalence`` gives the routed netlists of both levels and the top's
  synthesized netlist full proofs, also with ``scan_en`` = 0.
- Crossings: mode shift only shifts scan chains and was not searched; an input that
  the SDC times against a clock is taken as synchronous unless a crossing entry names
  it; the check is structural only. At the top, crossings inside the partition are not
  seen, and one listed item (``u_station_symbol_west.data_out[89]``) stands with its
  reason, not verified.
- Timing: paths that touch the memory are estimates (typical-only views); one set of
  RC rules serves the slow and the fast corner; the top times the partition by its
  Liberty views, not flat (the own check-flat times both levels flat); the reset
  inputs are timed by ``set_max_delay`` alone, with no port budget; nets with a
  non-default rule were held to the LEF's spacing, not to that rule's.
- Power comes from a run without cell delays, so glitch power is left out; IR drop is
  static, with ideal supplies (the partition's pins, the top's 144 and 135 source
  points). Neither Liberty nor the SDC limits fanout.
- Coverage leaves out 1 point in constant functions at each level.

4 Trial T5: the trunk's middle hub 10 um west
=============================================

R28 held every budget line, but check-port-skew failed at SS: with the hub 20 um west
the sample registers of P0 to P3 came 15 to 20 ps early (doc/floorplan.rst section
6.1). T5 is the top laid out again with the hub 10 um west (commit f82975d's flow) in a
copy of the working build, on 8 threads, with R28's partition, which the flow rebuilt
to the same files (its inputs are unchanged since 635f073), and the budget views of
commit 19ab6f4. Read with the router's extraction:

====================================  ========================================
make target                           Result
====================================  ========================================
final report                          worst -5.0 ps on the ``sample4_data``
                                      outputs, which sign-off then read above
                                      its worst path, +32.25 ps
clock-arrivals, SS                    partitions' port registers 604.6 to 616.5
                                      ps mean, top 601.0 ps
clock-arrivals, FF                    partitions 413.4 to 421.3 ps, top 398.8 ps
check-flat                            PASS, +3.2 ps setup, +8.4 ps hold
flat-budgets                          PASS, worst +13.7 ps
check-port-skew                       FAIL: the router reads the clock 26 to 31
                                      ps earlier than sign-off (mean 607.6,
                                      481.6 and 409.3 ps at SS, TT and FF), so
                                      every corner reads low
====================================  ========================================

With sign-off's extraction of T5 (``signoff run --only`` size, placement, slack,
routing, constrained, exceptions, bench and power, all passed, with ``--record``) and
R28's partition sign-off: check-port-skew PASS (SS 628.9 to 647.3 ps), check-flat PASS
(+11.1 and +8.0 ps), flat-budgets PASS (worst +20.1 ps). The power figure was recorded
in a second ``--record --only power`` run with the partition's sign-off beside it,
since without it each partition counts only its Liberty power (15.68 mW in all, against
359.75 mW). T5's hand-off views, written by ``make handoff`` on that sign-off, read back
with every figure equal to sign-off's (section 5). These are the figures that commit
db9458a recorded; R29 gives the same.

5 Hand-off, readback and bus plan
=================================

``make handoff`` wrote the views of doc/integration.rst section 7 into build/handoff/
(none is committed): per level the GDS, LEF abstract, netlist and power netlist, the
SPEF at SS, TT and FF (equal files, one set of RC rules), the timing models at slow,
typical and fast, each written in a session of its own corner, and the SDC of each of
the func and the shift mode at each corner. The top's slow model equals T5's byte for
byte.

``make handoff-readback`` passed all three parts:

=================================  ====================================================
Part                               Result
=================================  ====================================================
timing, 8 sessions                 every figure equal to sign-off's (0.00 ps, limit
                                   0.5 ps): partition func setup +11.77 ps at SS, hold
                                   +24.95 (SS) and +9.72 ps (FF); partition shift setup
                                   +59.11 ps; top func setup +32.25 ps, hold +23.55 and
                                   +8.03 ps; top shift setup +194.23 ps, hold +23.55 and
                                   +8.03 ps
abstracts                          352 of 352 partition and 502 of 502 top port bits
                                   matched their layouts, macro size equal to the die
top's models against its netlist   1,990 figures of 500 ports at each of SS, TT and FF
                                   within 2.5 ps; worst -2.00 ps (SS), +1.31 ps (TT),
                                   +1.73 ps (FF), all at ``scan_out[6]``
=================================  ====================================================

R26's views read back 1.86 ps (partition) and 74.13 ps (top) away from sign-off in
shift mode, and the top's models 366 to 586 ps away at the reset inputs; commit 549eed0
removed both causes (doc/checks.rst section 2.6). ``make test-handoff-readback`` then
saw each of its five bad inputs fail as doc/checks.rst section 3 expects, the new
clock-gate case among them ("10 clock gates and 9 conditional CLK to GCLK arcs").

``make bus-plan`` measured the table of doc/floorplan.rst section 5.1 on R29's routed
top: worst setup +36.9 ps (east credit station to the distributor), worst hold +19.9
ps (core scan chains, west pins to P0), no feedthrough. ``make clock-arrivals`` (one
corner a session, sign-off's extraction) gives the port registers' mean insertion by
instance:

==========  ==========  ==========
Instance    SS (ps)     FF (ps)
==========  ==========  ==========
top         640.6       430.9
P0          631.9       436.4
P1          630.4       434.8
P2          638.9       442.9
P3          637.9       441.9
P4          640.3       436.6
P5          640.8       437.0
P6          641.0       437.6
P7          641.1       437.7
==========  ==========  ==========

At SS the west pair P0 and P1 still come about 9 ps before the east half; at FF P2
and P3 come about 6 ps after the rest. Both lie inside the targets.

6 Pictures and excerpts
=======================

runs/precoder_routed.png and runs/antenna_partition_routed.png are R29's routed
levels; runs/precoder_signoff.txt and runs/antenna_partition_signoff.txt the two
release sign-offs' output; runs/precoder_timing.txt the flat check's boundary paths,
the port skew and the top's worst setup path in sign-off's report.
