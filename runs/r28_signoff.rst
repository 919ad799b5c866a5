.. ============================================================================
.. r28_signoff.rst: make signoff on a fresh clone, top against budget views
.. ============================================================================

=========================================================================
R28: fresh clone of 635f073, the balanced trunk and the top's budget views
=========================================================================

``make signoff`` was run on 8 threads on a fresh clone of commit 635f073 with build/
empty: the balanced clock trunk (doc/floorplan.rst section 6.1) and the top's stages
timing the partition by its first budget views (section 5.4, with the clock's spread
taken off the input arcs). The partition was synthesized, laid out and signed off.
make then stopped before the top's clock tree stage: it found no rule for the budget
views' content stamps. Commit 0d354bb mended that rule only (tools/tools.mk, no stage
input), and on the same clone, pulled to 0d354bb, ``make route-top`` (which replayed
the partition's stages to the same files from the tool's result cache, 29,117 cells
as before), ``signoff run signoff/precoder.toml -j 8``, ``make -k checks`` and ``make
equivalence`` ran. It is no release run: the top's sign-off fails, and neither
``--release``, ``make handoff`` nor the readback ran on it.

1 Verdicts
==========

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS, 29 checks; setup +11.8 ps at SS, hold +9.7 ps
                       at FF, 29,117 cells, 4,111.1 um2, 43.0 mW (est.): the same
                       figures as R26
precoder               slack FAILS: setup at SS -0.96 ps on one endpoint of 15,309,
                       u_reduce_invert.inv_data[0] to u_partition_0/inv_data[0];
                       SIGNOFF FAIL: 28 checks passed, DRC among them (0
                       violations, 340 of 1,700 windows), levels and mutants;
                       slack and record failed, the record on setup alone
                       (-0.96 against the recorded +42.5 ps); hold +8.0 ps at FF,
                       47,074 cells, 6,477.0 um2, 359.4 mW (est.)
check-scan             PASS, partition chains 857 x 4 and 47; top chains 6,856 x 4,
                       376, 6,709 and 47 flops
check-reset-x          PASS, 12 control outputs known on the RTL and the netlists
check-slvt             PASS, 16.6% partition, 25.3% top (limit 28%)
check-flat             FAIL, setup -2.3 ps (func, SS), hold +8.0 ps (func, FF)
check-outline          PASS, 52.6% partition routed, channels 4.43 um, 5.88:1
check-port-skew        FAIL at SS: mean 632.9 ps, 616.2 to 646.1 ps, 64 registers
                       below 620 ps; TT 504.4 ps (493.1 to 513.0) and FF 430.4 ps
                       (422.2 to 436.5, skew 14.3 ps) pass
check-band             PASS
flat-budgets           PASS, 36 lines (18 in each mode) at every instance, worst
                       +10.2 ps (``sample_*`` output -min, FF)
equivalence            PASS, partition 6_final, top 1_synth and 6_final proved
                       equivalent to the RTL (full proofs, scan_en = 0)
=====================  ===========================================================

The partition's rtl check notes 710 of 10,983 compare points on random cycles, the
top's 245 of 22,500, as in R26; ``make equivalence`` gives the full proofs.

2 What it shows
===============

Every budget line holds at every instance with sign-off's extraction for the first
time (R26: two min lines failed; R27: three lines). The balanced trunk keeps the
partitions' port registers within 14.3 ps of each other at FF (R26: 26.3 ps).

The top's miss is the cost of the first budget views. A budget counts an input from
the partition's reference register's late clock at SS, while the top's timer checks
the input pin against the early clock there; the first views took that spread (52.0
ps at SS) off the input arcs, so the top's stages let ``inv_data[0]`` of P0 arrive
later than the real partition's own setup arc allows. Commit 19ab6f4 gives the input
arcs of a partition that uses its budgets in full; on a trial layout from it (R26's
partition, router's extraction) that path has +54.8 ps with the real views, the
top's worst path is inside the top at +3.8 ps, flat-budgets holds every line (worst
+27.8 ps) and flat timing passes (+3.2 and +8.5 ps). Sign-off reads this path about
11 ps below the router (R28: +10.0 ps by the router, -0.96 ps by sign-off). That trial
was not signed off.

At SS the port registers run early (mean 632.9 ps) while TT and FF hold; R27, with
the same trunk and the top against the partition's own views, held all three. make
clock-arrivals on R28 names them: the sample registers of P0 to P3 lie at 617.6 to
622.1 ps mean at SS, P4 to P7 at 634.0 to 637.9 ps and the top's at 639.3 ps; at FF
423.7 to 427.9, 432.0 to 435.6 and 430.9 ps. The middle hub's 20 um move west
overshoots, by more at SS than at FF.

The routed top of R28 is in runs/r28_precoder_routed.png, and its failing path, as
sign-off's timing report gives it, in runs/r28_precoder_timing.txt.
