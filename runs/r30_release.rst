.. ============================================================================
.. r30_release.rst: release run of release 1.2, commit c73a391
.. ============================================================================

===========================================================
R30: release run of release 1.2 on a fresh clone of c73a391
===========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` was run on a fresh clone of commit
c73a391 with build/ empty. Both levels were synthesized, laid out with their spare
clusters and signed off from the committed files alone, each sign-off under the release
bars (``signoff run --release``, which allows nothing open), and the own checks (``make
-k checks``, check-spares among them) and the full equivalence proofs (``make
equivalence``) ran on the same layouts. It took 1 h 36 min on 8 threads. A CI run
(``.ci/run`` with an empty HOME, on another fresh clone of the same commit) passed 9 of
9 steps in 17 minutes on other cores during the release run's first part. Then ``make
handoff``, ``make handoff-readback``, ``make bus-plan``, ``make spare-power``, ``make
clock-arrivals`` and ``make doc-tables RUN=R30`` ran on the same build (sections 5 and
6).

Before it, trial layouts T6 to T14 (section 4) placed the spares, found that the top's
clock trunk balanced only by chance, and routed it first. runs/signoff.csv holds the
partition's figures of T7 and the top's of T14, whose layouts R30 rebuilt, so the
record check compared them (19 of 19 figures at each level).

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
                       376, 6,709 and 47 flops, as in R29, so no spare flop is on
                       a chain
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 12.4% partition, 22.1% top (limit 28%)
check-flat             PASS, setup +18.3 ps (func, SS), hold +3.6 ps (func, FF)
check-outline          PASS, 52.8% partition routed with its spares (limit 53%),
                       channels 4.43 um, 5.88:1
check-port-skew        PASS at every corner: SS 644.6 ps mean, 634.1 to 653.8 ps;
                       TT 510.7 ps, 503.9 to 518.5 ps; FF 433.4 ps, 427.6 to 440.7
                       ps (465 port registers)
check-band             PASS, only the sample path buffers in the south band; the 201
                       north pins at their places
check-spares           PASS, partition 22 clusters (308 cells, 39.5 um2), reach
                       17.64 of 20 um, 924 of 924 pins with access; top 41
                       clusters (574 cells, 73.5 um2), reach 25.27 of 30 um, 1,722
                       of 1,722 pins
flat-budgets           PASS, 36 lines (18 in each mode) at every instance, worst
                       +2.4 ps (``$ring_outputs`` output -min, FF, P2)
equivalence            PASS, partition 6_final, top 1_synth and 6_final proved
                       equivalent to the RTL (full proofs, scan_en = 0)
CI (``.ci/run``)       PASS, 9 of 9 steps (fresh clone of c73a391, empty HOME)
=====================  ===========================================================

signoff/pending holds no item.

2 Figures
=========

Sign-off's main figures are given in the following table. The partition's equal
those of trial T7; the top's equal trial T14's.

===================================  ===================  ===================
Figure                               antenna_partition    precoder
===================================  ===================  ===================
setup slack, SS                      +16.58 ps            +37.25 ps
hold slack, FF                       +9.22 ps             +3.63 ps
placed cells                         29,110               48,528
spare cells                          308 (22 clusters)    574 (41 clusters)
cell area                            4,134.7 um2          6,652.8 um2
spare cell area                      39.5 um2 (0.96%)     73.5 um2 (1.10%)
die area                             16,191.7 um2         169,605 um2
utilization                          52.8%                80.9%
wire length                          175,368 um           856,227 um
power of the workload (estimate)     43.1 mW              361.0 mW
spare cells' leakage, TT / SS        0.042 / 0.553 uW     0.078 / 1.030 uW
static IR drop (estimate)            0.33%                1.53%
DRC violations                       0                    0
line and branch coverage             99.5%, 99.1%         99.6%, 97.8%
mutants, all draw                    30 of 30             27 of 30
mutants, control draw                17 of 20             16 of 20
===================================  ===================  ===================

The spare cells' leakage (``make spare-power``, Liberty at TT and SS) is 0.11% and
0.20% of the partition's standard cells' leakage, and 0.05% and 0.10% of the top's;
sign-off's power figure counts the spares with every other cell. Power and IR drop
rest on the memory's estimated 2.5 mW and timing through a memory on its typical-only
view, derated by 10% (README section 1.2). With eight partitions the chip holds
281,408 placed cells, 3,038 of them spares, against the estimate of about 208,000.

The testbench passed 16 of 16 tests on the RTL and on both netlists at each level;
test ``write_wait`` gives a tone latency of 10 cycles and a group loop of 18 cycles at
each of the eight sample ports. The mutant survivors are the same as in R19 and R29:
0, 7 and 26 (all draw) and 94, 95, 98 and 99 (control) at the top, 92, 101 and 103
(control) at the partition; runs/r17_tests.rst gives the reason argued for each from
the RTL, which was not proved.

3 What the sign-off checks left out
===================================

Sign-off's notes in this run, at both levels unless named:

- DRC ran on the windows that sign-off draws, 37 of the partition's 182 and 340 of the
  top's 1,700, not on the whole die. 13,309 markers at the partition and 520,824 at the
  top lie in rules that stock blocks break too (11 and 19 rules) and are not judged.
  The memories are black boxes with no layout, taken as their LEF pins.
- LVS: the kit has no LVS deck; the GDS's metal and vias were traced to the cells'
  pins and no device was extracted. At the top the partition was traced to its pins
  and not checked inside.
- The rtl check compared only with ``scan_en`` = 0 and left the scan outputs out; it
  is not a full proof: at the partition 711 of 10,983 compare points (the MAC lanes'
  products) and at the top 248 of 22,500 (``reduce_invert``) rest on 20,000 random
  cycles. ``make equivalence`` gives the routed netlists of both levels and the top's
  synthesized netlist full proofs, also with ``scan_en`` = 0. The spare cells stand in
  the routed netlists, their outputs driving nothing, and both checks passed with
  them; no setting of either check names them.
- Crossings: mode shift only shifts scan chains and was not searched; an input that
  the SDC times against a clock is taken as synchronous unless a crossing entry names
  it; the check is structural only. At the top, crossings inside the partition are not
  seen, and one listed item (``u_station_symbol_west.data_out[89]``) stands with its
  reason, not verified.
- Timing: paths that touch the memory are estimates (typical-only views); one set of
  RC rules serves the slow and the fast corner; the top times the partition by its
  Liberty views, not flat (the own check-flat times both levels flat); the reset
  inputs are timed by ``set_max_delay`` alone, with no port budget; nets with a
  non-default rule were held to the LEF's spacing, not to that rule's, so the clock
  trunk's double spacing is not credited.
- Power comes from a run without cell delays, so glitch power is left out; IR drop is
  static, with ideal supplies (the partition's pins, the top's 144 and 135 source
  points). Neither Liberty nor the SDC limits fanout.
- Coverage leaves out 1 point in constant functions at each level.

4 Trial layouts T6 to T14
=========================

Each trial is a layout of one or both levels in a copy of the working build, on 8
threads, judged by the flow's reports and the own checks, and where named by ``signoff
run --only`` with sign-off's extraction. None was a fresh clone. The flow of each is
that of the commit named, with the change given.

=====  =========================================  ==========================================
Trial  Layout                                     Result
=====  =========================================  ==========================================
T6     both levels, spare flops sinks of the      partition SIGNOFF PASS (29 checks, setup
       tree (commit 7329058's flow)               +17.05 ps, hold +10.08 ps, 29,097 cells,
                                                  43.21 mW); top: check-port-skew FAIL, SS
                                                  mean 670.5 ps, 621.9 to 735.7 ps, because
                                                  the strip's tree took spare flops out to
                                                  x = 990 um as sinks; check-outline FAIL,
                                                  spare flops on no scan chain
T7     both levels, spare flops off the clock     partition: setup +16.58 ps, hold +9.22 ps,
       for the tree and then on the leaf of the   43.10 mW (``--only``, recorded); top:
       nearest register; fill clusters leave out  check-spares FAIL, a register at (704.02,
       tiles of under 20 logic cells (9c04875)    140.81) um 48.43 um from every cluster
T8     T7 with every logic cell in the fill       top: 42 clusters, one at (990.68, 158.76)
                                                  um by two synthesized output buffers that
                                                  repair later removes; its flops hung on a
                                                  leaf 311.1 um away
T9     T8 without synthesized buffers as logic,   partition: one cluster a row lower; the
       at both levels                             tree builder built a tree of 6 levels and
                                                  295 buffers (latency 200.0 to 203.6 ps)
                                                  against 5 and 192 (166.9 to 176.6 ps);
                                                  sample clock-to-output 27 ps later in the
                                                  views; routed utilization 53.1%
                                                  (check-outline FAIL); top: setup -54.0 ps
T10    T8 without synthesized buffers as logic    partition equal to T7's; top: 41 clusters
       at the top only                            (T7's and one at the strip's east end);
                                                  setup -74.8 ps at the sample outputs, the
                                                  partitions' port registers 11 to 37 ps
                                                  later at FF than in T7 (router's
                                                  extraction): the trunk's 14 nets all over
                                                  their greatest lengths in the global route
T11    T10 with the trunk band's M6 capacity cut  trunk longer still; global route -121.5
       by half for the global route               ps, final -99.7 ps
T12    T10 with the trunk routed first and alone  final +16.2 ps; 13 of 14 trunk nets at
                                                  their half-perimeter; sign-off's
                                                  extraction: partitions' port registers
                                                  605.7 to 623.6 ps mean at SS, top 646.6 ps
                                                  (check-port-skew FAIL, 198 outside)
T13    T12 with two root buffers                  setup +36.5 ps, hold +7.6 ps
                                                  (``--only``); check-port-skew FAIL, SS
                                                  618.8 to 647.4 ps (15 outside); check-flat
                                                  and flat-budgets PASS; ``make
                                                  equivalence`` EQUIVALENT for all three
                                                  netlists
T14    T13 with three root buffers (the flow of   setup +37.25 ps, hold +3.63 ps, 360.96 mW
       c73a391)                                   (``--only``, recorded, power with the
                                                  partition's full sign-off, SIGNOFF PASS,
                                                  beside it); check-port-skew PASS (SS
                                                  644.6 ps mean, 634.1 to 653.8 ps; FF
                                                  433.4 ps, 427.6 to 440.7 ps); check-flat
                                                  PASS (+18.3 ps, +3.6 ps); flat-budgets
                                                  PASS (worst +2.4 ps); check-spares, -scan,
                                                  -reset-x, -slvt, -outline, -band PASS
=====  =========================================  ==========================================

Global routes of T10's clock tree alone (4 threads, the stage's script up to the
global route) read the trunk as follows; each row is one run of the router, not a
layout:

==========================================  ==============  ===========================
Global route of T10's tree                  Worst setup     Trunk nets over their
                                            before repair   greatest length
==========================================  ==============  ===========================
as the flow of T10                          -68.5 ps        14 of 14
trunk nets without double spacing           -44.7 ps        10 of 14
trunk nets on M4 to M7                      -24.0 ps        12 of 14
without timing-driven net order             -65.9 ps        13 of 14
trunk first, then the rest incrementally    -31.3 ps        1 of 14 (at half-perimeter)
==========================================  ==============  ===========================

With the trunk routed first, the worst paths were no longer the sample outputs, which
the trunk's delay decides, but inputs of the partitions, which the stage's repair then
met. doc/floorplan.rst section 6.1 gives the cause and the fix in full.

5 Hand-off, readback, bus plan and clock arrivals
=================================================

``make handoff`` wrote the views of doc/integration.rst section 7 into build/handoff/
(none is committed): per level the GDS, LEF abstract, netlist and power netlist, the
SPEF at SS, TT and FF (equal files, one set of RC rules), the timing models at slow,
typical and fast, each written in a session of its own corner, and the SDC of each of
the func and the shift mode at each corner. The spare cells are in the netlists, the
GDS and the SPEF; they add no port, so the abstracts and the models' pins are those of
release 1.1.

``make handoff-readback`` passed all three parts:

=================================  ====================================================
Part                               Result
=================================  ====================================================
timing, 8 sessions                 every figure equal to sign-off's (0.00 ps, limit
                                   0.5 ps): partition func setup +16.58 ps at SS, hold
                                   +27.23 (SS) and +9.22 ps (FF); partition shift setup
                                   +51.55 ps; top func setup +37.25 ps, hold +23.32
                                   and +3.63 ps; top shift setup +198.49 ps, hold
                                   +23.32 and +3.63 ps
abstracts                          352 of 352 partition and 502 of 502 top port bits
                                   matched their layouts, macro size equal to the die
top's models against its netlist   1,990 figures of 500 ports at each of SS, TT and FF
                                   within 2.5 ps; worst +2.31 ps (SS), +1.33 ps (TT),
                                   +1.40 ps (FF), all at ``scan_out[6]``
=================================  ====================================================

The top's models came within 0.19 ps of the readback's limit at SS (R29: 2.00 ps), at
the same output.

``make bus-plan`` measured the legs of doc/floorplan.rst section 5.1 on R30's routed
top: 52 legs, worst setup +91.3 ps (scaled symbols, scaler to east station), worst
hold +14.6 ps (core scan chains, west pins to P0), no feedthrough. The table in
doc/floorplan.rst section 5.1 still gives R29's measurement. ``make clock-arrivals``
(one corner a session, sign-off's extraction) gives the port registers' mean
insertion by instance:

==========  ==========  ==========
Instance    SS (ps)     FF (ps)
==========  ==========  ==========
top         645.1       430.6
P0          635.3       430.8
P1          635.7       431.3
P2          639.4       434.5
P3          637.1       432.2
P4          653.1       439.8
P5          652.9       439.6
P6          650.6       437.9
P7          650.2       437.4
==========  ==========  ==========

The east half P4 to P7 comes about 14 ps after the west half at SS and 6 ps at FF.
The likely cause is the middle hub, which still stands 10 um west of the taps'
midpoint (doc/floorplan.rst section 6.1): set against a west half that the router laid
longer, it lengthens the east half by 20 um and gives its first leg a second repeater,
while the trunk, routed first, now lies alike in both halves. A hub at the midpoint
was not tried. All port registers lie inside the targets.

6 Spare cells
=============

The spare clusters of R30 are those of trials T7 (partition) and T14 (top), placed by
flow/common/spares.tcl after global placement:

=====================================  ====================  ====================
Figure                                 antenna_partition     precoder
=====================================  ====================  ====================
clusters                               22 (19 tiles, one     41 (38 tiles, two
                                       anchor, two fill)     anchors, one fill)
cells, area                            308, 39.5 um2         574, 73.5 um2
share of the level's cell area         0.96%                 1.10%
reach, worst (kind)                    17.64 um (nor2)       25.27 um (flop_1)
reach, 95th percentile                 14.25 um              17.26 um
logic cells measured                   26,309                31,558
pins with router access                924 of 924            1,722 of 1,722
spare flops on leaves, farthest leaf   44, 18.5 um           82, 18.9 um
leakage at TT and SS                   0.042 and 0.553 uW    0.078 and 1.030 uW
=====================================  ====================  ====================

runs/antenna_partition_spares.png and runs/precoder_spares.png show each routed level
with its blocks and spare clusters alone, each cluster as a hatched marker
(``make route-partition`` and ``make route-top`` draw them, flow/common/image.tcl).
The top's picture is the whole die, so its 41 markers along the strip's north half are
small. ``make test-check-spares`` on the same partition failed on each of its three
bad copies as doc/checks.rst section 3 expects (run on trial T7's partition, whose
layout R30 rebuilt).

7 Pictures and excerpts
=======================

runs/precoder_routed.png and runs/antenna_partition_routed.png are R30's routed
levels; runs/precoder_spares.png and runs/antenna_partition_spares.png their spare
clusters; runs/precoder_signoff.txt and runs/antenna_partition_signoff.txt the two
release sign-offs' output; runs/precoder_timing.txt the flat check's boundary paths,
the port skew and the top's worst setup path in sign-off's report.
