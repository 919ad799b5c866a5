.. ============================================================================
.. r27_trunk.rst: the balanced clock trunk and the top against budget views
.. ============================================================================

=========================================================================
R27: the balanced clock trunk, and the top laid out against budget views
=========================================================================

R27 is the top laid out again on commit d6c6316 (the balanced trunk of
doc/floorplan.rst section 6.1) in the working build, with R26's partition: the
partition's stages, views and sign-off were those of R26, whose inputs d6c6316 leaves
unchanged. The top's stages from the clock tree on ran by their make recipes on 8
threads, and ``signoff run signoff/precoder.toml -j 8`` ran on the result. The own
checks below read sign-off's extraction of both levels (R26's of the partition). The
trial layouts before and after it were judged with the router's extraction only; they
were not signed off.

1 Trunk trials, router's extraction
===================================

Each trial is the top's stages from the clock tree on, with R26's placement. Arrivals
are the mean ``core_clk`` insertion at the port registers at FF (make clock-arrivals),
read with the router's extraction, which reads the clock about 21 to 28 ps earlier
than sign-off's.

=======================================  ===============  ===============  =========
Trunk                                    P0 to P3 (ps)    P4 to P7 (ps)    Top (ps)
=======================================  ===============  ===============  =========
R26, free route                          434.6 to 436.4   414.0 to 418.5   407.9
lengths matched at 1.15 x half-perimeter 440.0 to 444.9   424.8 to 429.5   401.4
M6-M7, length bound 1.10, no hub move    425.4 to 431.8   412.4 to 417.1   415.1
M6-M7, bound 1.15, hub 20 um west (R27)  412.5 to 417.6   407.0 to 412.2   406.4
=======================================  ===============  ===============  =========

With matched lengths the west half's level-1 hub net carried 5,105 ohm against the
east's 4,031 ohm, with 21 um on M4 and 104 V6 vias against 0.6 um and 40: the strip's
M6 is about twice as full over P0 to P3 (doc/floorplan.rst section 6.1).

2 R27 with sign-off's extraction
================================

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
precoder sign-off      SIGNOFF FAIL on record alone: 29 checks passed, DRC among
                       them (0 violations); record failed, since setup slack at SS
                       fell from the recorded +42.5 to +13.8 ps, beyond its 18.1 ps
                       tolerance
check-port-skew        PASS: FF mean 434.4 ps, 425.7 to 444.0 ps, skew 18.3 ps; TT
                       508.8 ps, 499.3 to 521.4 ps; SS 637.7 ps, 623.0 to 655.8 ps
check-flat             PASS, setup +11.1 ps (func, SS), hold +2.1 ps (func, FF)
flat-budgets           FAIL, 3 lines in each mode: station inputs -max -22.6 ps at
                       P7, ``chan_credit`` -min -14.5 ps, ``gram_*`` -min -13.2 ps
=====================  ===========================================================

Top figures: setup +13.8 ps at SS, hold +2.3 ps at FF, 46,863 placed cells,
6,400.7 um2, 359.1 mW (est.). Other own checks were not run on R27.

The trunk holds the port-skew targets, but the boundary got worse than R26's. The
station inputs' leg at P7 moved by 103 ps against R26 (router's extraction: budget
slack +70.9 ps in R26, -22.0 ps on the first trial): the top's repair, which timed
the partition by its real views and saw 48 ps of flat slack there, left that path on
RVT and LVT buffers. This is the cause that doc/floorplan.rst section 5.4 removes.

3 The top against the partition's budget views
==============================================

With the budget views of doc/floorplan.rst section 5.4 (commit 62be7f8 and its
scripts, R26's partition, the R27 trunk), trial layouts of the top gave, with the
router's extraction:

=========================================  ===========  ==========  ===========  ======
Budget views                               flat-budgets worst line  check-flat   SLVT
=========================================  ===========  ==========  ===========  ======
clock to output not divided by the derate  PASS         +20.9 ps    FAIL -7.6    26.2%
divided by the derate                      PASS         +8.7 ps     PASS +3.2    26.2%
and 10 ps kept of each min budget          PASS         +18.2 ps    PASS +3.2    25.3%
=========================================  ===========  ==========  ===========  ======

In the first, the top's own worst slack against the budget views was -36.5 ps on the
sample ports, 29 ps of it the derate applied again to the views' clock to output, and
the repair left a path inside ``reduce_invert`` at -7.6 ps. The third is the form
committed; run R28 lays it out from a fresh clone.
