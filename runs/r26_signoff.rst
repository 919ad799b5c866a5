.. ============================================================================
.. r26_signoff.rst: make signoff on a fresh clone of d3711dd, with the new budgets
.. ============================================================================

===================================================================
R26: make signoff on a fresh clone of d3711dd, the new port budgets
===================================================================

``make signoff`` was run on 8 threads on a fresh clone of commit d3711dd with build/
empty, so that both levels were synthesized, laid out against the partition budgets
of doc/floorplan.rst section 5.2 and signed off from the committed files. It was
meant as the release run of release 1.1. Both levels ended SIGNOFF PASS and every
equivalence proof finished, but two own checks failed, so release 1.1 is not made
from it (section 6). ``make handoff``, ``make handoff-readback`` and ``make
bus-plan`` ran on the same build afterwards; ``signoff run --release`` was not run.
The layouts equal those of R23 and R24 cell for cell (29,117 and 46,726).

The clone stood in a folder without the specification's lock beside it, so the
partition's whole run printed "N/A lock"; ``signoff run --only lock`` on the same
build (its own --out) passed 2 of 2 items, and the top's whole run, started after the
lock was in place, passed it.

1 Verdicts
==========

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS, 28 checks (lock N/A in the whole run, passed
                       alone) (runs/antenna_partition_signoff.txt)
precoder               SIGNOFF PASS, 30 checks (runs/precoder_signoff.txt)
check-scan             PASS, partition chains 857 x 4 and 47; top chains 6,856 x 4,
                       376, 6,709 and 47 flops
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 16.6% partition, 19.7% top (limit 28%)
check-flat             PASS, setup +11.1 ps (func, SS), hold +8.0 ps (func, FF)
check-outline          PASS, 52.6% partition routed (limit 53%), channels 4.43 um,
                       5.88:1
check-port-skew        FAIL, FF mean 443.5 ps, 431.3 to 457.6 ps, 98 registers over
                       435 + 20 ps; SS 647.0 ps and TT 518.0 ps pass
check-band             PASS
flat-budgets           FAIL, 36 lines measured (18 in each mode), 2 in each mode
                       overrun: ``gram_*`` out-min -2.6 ps and ``chan_credit``
                       out-min -0.9 ps at P4, FF
equivalence            PASS, partition 6_final, top 1_synth and 6_final proved
                       equivalent to the RTL (full proofs, scan_en = 0)
handoff-readback       FAIL, 3 timing differences and 6 model differences
                       (section 5)
=====================  ===========================================================

2 Figures
=========

===================================  ===================  ===================
Figure                               antenna_partition    precoder
===================================  ===================  ===================
setup slack, SS                      +11.8 ps             +42.5 ps
hold slack, FF                       +9.7 ps              +8.0 ps
synthesized cells                    26,468               31,239
placed cells                         29,117               46,726
cell area                            4,111.1 um2          6,408.9 um2
wire length                          175,490 um           808,701 um
power of the workload (estimate)     43.0 mW              359.2 mW
static IR drop (estimate)            0.33%                1.52%
DRC violations                       0                    0
line and branch coverage             99.5%, 99.1%         99.6%, 97.8%
mutants, all draw                    100%                 90%
mutants, control draw                85%                  80%
===================================  ===================  ===================

The surviving mutants are those of R19: 92, 101 and 103 at the partition, 0, 7, 26,
94, 95, 98 and 99 at the top. Sign-off's rtl check noted "not a full proof" at both
levels: 710 of 10,983 compare points at the partition and 244 of 22,500 at the top
rest on 20,000 random cycles; ``make equivalence`` proved the routed and synthesized
netlists in full (doc/checks.rst section 2.7). The other notes equal those of
runs/r19_release.rst section 6.1.

3 Sample ports, before and after the reference credit
=====================================================

The flat check now adds the reference register's spread to every path that ends at an
output delay with a reference pin (runs/r20_budgets.rst section 2). On the same
endpoint, the flat check and the top's sign-off give:

======================  ==========  ===========  ==========  ===========
Run, path               Flat (ps)   Sign-off     Difference  Spread
                                    (ps)         (ps)        added (ps)
======================  ==========  ===========  ==========  ===========
R19 setup SS            250.9       333.9        -83.0       none
R19 hold FF             28.9        85.1         -56.2       none
R26 setup SS            302.5       297.1        +5.4        88.8
R26 hold FF             74.9        77.1         -2.2        58.2
======================  ==========  ===========  ==========  ===========

R19's paths end at ``sample2_data[7]`` (setup) and ``sample6_data[22]`` (hold), R26's
at ``sample0_valid`` and ``sample6_data[18]``; sign-off's figure is the worst path of
the sample ports in its endpoint table (scripts/boundary_slack.py), which is the same
endpoint in both runs. Without the spread R26's flat figures would read 213.7 and 16.7 ps.
The difference left, 5.4 ps at SS, is the flat timer's own arc delays and the
partition being flat rather than a timing model; it is not credited.

4 Boundary paths, before and after
==================================

``make boundary-slack`` (scripts/boundary_slack.py) gives, for each budget line, the
worst path across a level's boundary in sign-off's endpoint tables of the func mode:
setup at SS and hold at FF. "Before" is release 1.0's layouts, rebuilt this session
from a fresh clone of 6281010 with the same cell counts as R19 (28,262 and 46,596)
and timed by ``signoff run --only slack`` (setup +15.9 and +19.7 ps, hold +9.2 and
+7.3 ps, as R19); "after" is R26. The table holds the worst path of each endpoint
only, so an input's own path counts where it is the worst into its endpoint.

=================  ======  =================  =================  =================  =================
Line               Check   Partition before   Partition after    Top before         Top after
=================  ======  =================  =================  =================  =================
station inputs     setup   93.7               17.4               91.5               82.9
station inputs     hold    10.2               16.8               13.5               35.7
``chan_credit``    setup   142.1              127.7              254.0              213.4
``chan_credit``    hold    54.0               41.1               49.9               38.9
``gram_*``         setup   48.5               24.0               79.3               157.7
``gram_*``         hold    40.4               12.4               30.2               13.7
``inv_*``          setup   41.4               42.8               19.7               48.3
``inv_*``          hold    17.6               12.8               34.8               55.7
``sample_*``       setup   292.2              215.7              333.9              297.1
``sample_*``       hold    61.0               60.0               85.1               77.1
scan_in[3:0]       setup   386.5              162.4              137.7              111.4
scan_in[3:0]       hold    11.8               26.9               43.2               50.2
scan_out[3:0]      setup   100.4              136.7              310.7              333.6
scan_out[3:0]      hold    54.3               48.2               69.5               84.5
ring inputs        setup   5,704.2            5,341.4            5,706.2            5,683.7
ring inputs        hold    10.7               12.0               21.7               20.0
ring outputs       setup   5,709.5            5,448.1            5,638.5            5,650.4
ring outputs       hold    73.0               42.8               49.5               68.6
=================  ======  =================  =================  =================  =================

At the partition the tighter max budgets take slack from the station inputs (93.7 to
17.4 ps, on ``core_rst_n`` at 595 ps), ``gram_*`` and the scan inputs, and every line
keeps at least 12.0 ps. At the top every line keeps at least 13.7 ps. The causes of
the top's changes were not read path by path.

5 Hand-off readback
===================

``make handoff-readback`` timed the hand-off views back against sign-off's figures.
Functional setup and hold agree at the partition and hold agrees everywhere, but:

- Shift-mode setup at SS differs by +1.86 ps at the partition (60.97 against 59.11
  ps) and by +74.13 ps at the top (264.38 against 190.25 ps). The hand-off SDC, which
  the timer writes, takes the reference pins of the port delays from another register
  than sign-off's mean-arrival reference in the shift mode.
- The top's functional setup at SS reads 43.33 ps from the views against 42.54 ps by
  sign-off, over the 0.5 ps limit; the cause was not read this session.
- The top's timing models give ``core_rst_n`` and ``ring_rst_n`` a setup time 366 to
  586 ps larger than the netlist's (SS, TT and FF), so they are pessimistic there by
  that much: the model writer drops the ``set_max_delay -ignore_clock_latency`` of the
  reset inputs and times them against the clock.

The abstracts of both levels matched their netlists (352 and 502 port bits). These
items stand in signoff/pending (``handoff_readback``).

6 What failed, and its cause
============================

- check-port-skew: the 98 registers over 455 ps at FF are the sample registers of P0
  to P3. ``make clock-arrivals`` shows the trunk's west half reaching its taps about
  14 ps later at FF, and 17 ps later at SS, than its east half, with every tap the same
  length of trunk from the middle hub. ``make trunk-wires`` gives the cause: the west
  half's nets are routed 12 to 26 um longer than their east twins for the same
  straight distance (165.3 against 138.9 um on the level-1 leg). The partition laid
  out against the new budgets reaches its sample registers 4.9 ps later at FF than
  release 1.0's. doc/floorplan.rst section 6.2 gives the figures.
- flat-budgets: the min lines of ``gram_*`` and ``chan_credit`` at P4, whose capture
  registers are clocked later than P4's reference register by more than the budgets
  allow. The same layouts held every line when the top was read with the router's
  extraction (R23). P4 hangs on the early, east half of the trunk.

Both are the top's clock trunk, and both stand in signoff/pending. The next layout of
the top balances the two halves of the trunk, which moves both; the partition and its
budgets are not changed for it.

7 Pictures and excerpts
=======================

runs/antenna_partition_routed.png and runs/precoder_routed.png are R26's routed
layouts; runs/antenna_partition_signoff.txt, runs/precoder_signoff.txt and
runs/precoder_timing.txt are excerpts of its logs.
