.. ============================================================================
.. r19_release.rst: release run of commit 6281010
.. ============================================================================

=================================================
R19: release run on a fresh clone, commit 6281010
=================================================

``make signoff`` was run on a fresh clone of commit 6281010 with build/ empty, on
8 threads, so that both levels were synthesized, laid out and signed off from the
committed files alone, and the own checks (``make -k checks``) ran on the same layouts.
It took 2 h 27 min, during the first 1 h 40 min of which a CI run (``.ci/run`` with an
empty HOME, on another fresh clone of the same commit) passed 9 of 9 steps on the
other cores. Then ``signoff run signoff/<level>.toml --release`` judged each level,
the partition first, each in its own folder (build/release/<level>), and ``make
handoff``, ``make bus-plan`` and ``make flat-budgets`` ran on the same build.

The flow's stages repeat exactly at a fixed thread count. The record check found every
figure of both levels within its tolerance of runs/signoff.csv; the main figures equal
those of R16 (partition) and R17 (top) to the digits that those records give, and the
flat timing's lines (runs/precoder_timing.txt) and the bus plan equal R17's line for
line.

1 Verdicts
==========

The verdicts are given in the following table.

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS, 29 checks (runs/antenna_partition_signoff.txt)
precoder               SIGNOFF PASS, 30 checks (runs/precoder_signoff.txt)
partition, release     SIGNOFF PASS under ``--release``, 29 checks, nothing open
top, release           SIGNOFF PASS under ``--release``, 30 checks, nothing open
check-scan             PASS, partition chains 857 x 4 and 47; top chains 6,856 x 4,
                       376, 6,709 and 47 flops
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 18.9% partition, 20.3% top (limit 28%)
check-flat             PASS, setup +9.9 ps (func, SS), hold +7.3 ps (func, FF)
check-outline          PASS, 52.1% partition (limit 53%), channels 4.43 um, 5.88:1
check-port-skew        PASS, SS 648.6 ps mean, skew 17.7 ps; TT 513.7, 29.2 ps;
                       FF 435.4, 36.9 ps
check-band             PASS, 291 of 291 sample port buffers and 0 other cells
CI (``.ci/run``)       PASS, 9 of 9 steps
=====================  ===========================================================

signoff/pending holds no item. After the release, ``make handoff-readback`` (commit
68f557b) timed the hand-off views back: setup at SS and hold at SS and FF equal
sign-off's at both levels (doc/checks.rst section 4).

2 Figures
=========

Sign-off's main figures are given in the following table; they equal those of R16
(partition) and R17 (top).

===================================  ===================  ===================
Figure                               antenna_partition    precoder
===================================  ===================  ===================
setup slack, SS                      +15.9 ps             +19.7 ps
hold slack, FF                       +9.2 ps              +7.3 ps
placed cells                         28,262               46,596
cell area                            4,024.2 um2          6,386.8 um2
die area                             16,191.7 um2         169,605.1 um2
wire length                          178,957 um           822,886 um
power of the workload (estimate)     42.9 mW              358.9 mW
static IR drop (estimate)            0.34%                1.52%
DRC violations                       0                    0
line and branch coverage             99.5%, 99.1%         99.6%, 97.8%
mutants, all draw                    30 of 30             27 of 30
mutants, control draw                17 of 20             16 of 20
===================================  ===================  ===================

Power and IR drop rest on the memory's estimated 2.5 mW and timing through a memory
on its typical-only view, derated by 10% (README section 1.2). With eight partitions
the chip holds 272,692 placed cells against the estimate of about 208,000
(doc/plan.rst gives the breakdown).

3 Function
==========

The testbench of commit 07fa3fa passed 16 of 16 tests on the RTL and on both
netlists at each level. Its per-port table (test ``write_wait``) gives a tone latency
of 10 cycles and a group loop of 18 cycles at each of the eight sample ports, the same
on the RTL and on the synthesized and routed netlists in all four gate-level runs.

The top's mutants that survive are 0, 7 and 26 in the all draw and 94, 95, 98 and 99
in the control draw; mutant 107, which survived R17's bench, is now caught. The
partition's survivors are 92, 101 and 103 (control). runs/r17_tests.rst gives the
reason for each: 0, 7, 94 and 99 unreachable from the specification's inputs, 26, 95,
98, 92, 101 and 103 not observable at the ports. These reasons were argued from the
RTL and not proved.

4 Hand-off
==========

``make handoff`` wrote the following views into build/handoff/<level>/ (sizes in
bytes). None is committed.

===================================  ==============  ==============
View                                 antenna_part.   precoder
===================================  ==============  ==============
<level>.gds                          51,780,338      199,014,814
<level>.lef                          58,077          95,463
<level>.v                            13,087,292      45,229,908
<level>_power.v                      19,762,094      69,073,518
<level>_SS/TT/FF.spef (each)         48,999,812      122,339,566
<level>_slow.lib                     881,221         1,190,435
<level>_typical.lib                  914,530         1,228,699
<level>_fast.lib                     937,691         1,195,316
<level>_func.sdc                     160,549         223,018
<level>_shift.sdc                    160,551         223,020
===================================  ==============  ==============

The three SPEF files of a level are equal, since sign-off has one set of RC rules for
all corners. Each timing model was written in a session of its own corner: the
partition's ``sample_data[0]`` clock-to-output at its smallest load and slew reads
281.8 ps slow, 199.9 ps typical and 154.2 ps fast.

5 Port budgets and bus plan
===========================

``make flat-budgets`` measured the eighteen budget lines of the partition at all
eight instances: eight hold and ten are overrun, worst -213.9 ps on ``scan_in[3:0]``
at P0, with every flat path through them passing. doc/floorplan.rst section 5.3 gives
the table and the causes, and doc/integration.rst section 8 lists it as a known limit.
``make bus-plan`` gave the table of doc/floorplan.rst section 5.1, equal to R17's.

6 Not checked
=============

The top's abstract and SDC views were not read back by any tool, and its timing
models were not compared with flat timing. No scan capture or pattern generation was
run. DRC ran on the windows that sign-off draws (37 of 182 at the partition, 340 of 1,700
at the top), not on the whole die.

6.1 What the sign-off checks left out
-------------------------------------

The sign-off command prints a note wherever a check leaves something out or rests on
an estimate, and this record first gave none of them. R19's logs were lost with its
machine, so run R20 repeated the sign-off on release 1.0's layouts, rebuilt from commit
534dd45 with the same cell counts (28,262 and 46,596): the partition's whole run, which
ended SIGNOFF PASS with the same figures as R19, and at the top the groups that carry
notes (structure, equiv, crossings, lvs, electrical, slack, corners, power, rtl, ir,
drc), with the same slack as R19 (+19.66 ps setup and +7.26 ps hold). The notes are
given in the following table. The first row is the one that matters
most: the sign-off command's own equivalence check of the RTL did not prove every
compare point.

==========================  ===========================================================
Check                       Note
==========================  ===========================================================
rtl (partition)             not a full proof: 708 of 10,983 compare points (the MAC
                            lanes' products, ``imag_by_imag`` and others) rest on 20,000
                            random cycles
rtl (top)                   not a full proof: 245 of 22,500 compare points
                            (``u_reduce_invert``: ``fallback``, ``newton_carry`` and
                            others) rest on 20,000 random cycles
rtl, equiv (both)           compared only with ``scan_en`` = 0; the scan outputs are
                            not compared
drc (both)                  the deck ran on sampled windows, 37 of the partition's 182
                            and 340 of the top's 1,700; 12,410 markers in 10 rules
                            (partition) and 507,337 in 19 rules (top) that stock blocks
                            break too are not judged
lvs (both)                  ASAP7 has no LVS deck: metal and vias were traced to the
                            cells' pins and no device was extracted; the memories are
                            taken as their LEF pins, and at the top the partition is
                            traced to its pins and not checked inside
crossings (both)            the shift mode was not searched; an input timed against a
                            clock is taken as synchronous unless a crossing names it;
                            structure only (Gray coding, pulse widths and data stability
                            are left to the testbench); at the top the crossings inside
                            the partition are not seen, and one listed crossing
                            (``u_station_symbol_west.data_out[89]``) was not verified
slack, corners (both)       paths through a memory are estimates (typical-only model);
                            one set of RC rules serves the slow and the fast corner; at
                            the top the partition is timed by its Liberty views, not flat
electrical (both)           neither Liberty nor the SDC limits fanout
power, ir (both)            activity from a run without cell delays, so glitch power is
                            left out; memory power only as stated (2.5 mW), so power and
                            IR drop are estimates; static drop with ideal supplies
bench (partition)           tested through the top, as the eight partition instances
coverage (partition)        one point in constant code is not counted
mutants (partition)         control survivors 92, 101 and 103 (runs/r17_tests.rst)
==========================  ===========================================================

7 Known weaknesses
==================

These weaknesses of the checks and the testbench were found by reading them and by
probes, and are not fixed in release 1.0:

- The flat check's port reference (scripts/flat_load.tcl, ``flat_port_reference``)
  parses the text of the timer's arrival report; that text was read only from the
  timer that the checks run.
- The flat check counts the port delays from one reference register for each clock,
  so a path gets no reconvergence credit on the trunk that it does not share with the
  reference: the sample ports read 85 to 90 ps less slack flat than in sign-off.
- Ten of the partition's eighteen budget lines are overrun in flat timing (section 5).
- Test ``eta_window`` reads ``cu_in_ready`` over a few edges around each window
  symbol's first beat, so a wrong value outside them is not seen, and it does not read
  GAIN_STATE inside the window (other tests read it). Its failure message for a
  symbol that is no whole set prints only sets A to C of the five.
- The reasons given for the surviving mutants were argued from the RTL, not proved.
