.. ============================================================================
.. r20_budgets.rst: runs R20 to R25, the partition's port budgets of release 1.1
.. ============================================================================

===============================================================
R20 to R25: port budgets derived from measured legs, both levels
===============================================================

These runs derive the partition's eighteen port budget lines again from the legs that
the top adds at the eight instances, lay both levels out again against them, and
measure them in flat timing. Release 1.0's budgets were overrun on ten of the lines
(runs/r19_release.rst section 5). Run R26, the first ``make signoff`` on a fresh clone with these budgets, is recorded
in runs/r26_signoff.rst. All runs were on 8 threads.

1 Runs
======

The runs are listed in the following table. "34605f4+" marks the flow and constraints
that followed that commit, with the budgets of the round.

=====  ========  ===============================================================
Run    Commit    What it did
=====  ========  ===============================================================
R20    534dd45   ``make signoff`` on a fresh clone of release 1.0's layouts, build/
                 empty: the partition's whole sign-off (SIGNOFF PASS, 29 checks,
                 setup +15.9 ps, hold +9.2 ps, 28,262 cells, equal to R19), and at
                 the top the checks that print notes, on a top rebuilt to R19's 46,596
                 cells (setup +19.66 ps, hold +7.26 ps). Its notes are in
                 runs/r19_release.rst section 6.1.
R21    34605f4+  first round: the partition laid out against first estimates of the
                 new budgets (29,467 cells, 52.9%, flow setup -1.7 ps and hold -4.4 ps
                 at its last stage), the top laid out against its views (46,806
                 cells); legs measured with sign-off's extraction of the top
R22    34605f4+  second round: both levels laid out against budgets derived from R21
                 (partition 28,955 cells, 52.6%, flow setup +0.6 ps; top 46,758
                 cells); two lines overrun: ``chan_credit`` max by 4.1 ps at P0 and
                 the func-mode ``scan_out[3:0]`` max by 132.0 ps at P7
R23    34605f4+  third round: the budgets of commit 715a818, derived from the worst
                 of R21 and R22 (partition 29,117 cells, 52.6%, flow setup +0.8 ps;
                 top 46,726 cells); every line held, worst budget slack +6.4 ps
                 (station inputs at P0), with the router's extraction
R24    715a818   ``make signoff`` on a fresh clone: the partition passed every check
                 but the record, whose figures the budgets had moved; runs/signoff.csv
                 was written again from R24's layouts (commit b7cf7bb)
R25    b7cf7bb   ``make signoff`` on a fresh clone: the partition ended SIGNOFF PASS
                 (28 checks); the machine restarted during the top's sign-off, so the
                 run ended there and left no reports
=====  ========  ===============================================================

2 Measurement
=============

Release 1.0's flat check read the sample ports 85 to 90 ps worse than the top's
sign-off. The cause is not reconvergence pessimism: the top's clock tree and the
partitions' trunk part at the ``core_clk`` port, so no clock path is shared past it,
and the timer removes the pessimism of every shared path itself. The gap is the
reference pin of the top's output delays. Sign-off's timer times an output delay with
a reference pin against the reference's late arrival in a setup check and its early
arrival in a hold check; the flat timer takes the other side. The flat check and
``make flat-budgets`` now add the reference's spread between its late and early
arrival (84.1 ps at SS and 56.7 ps at FF on R21's layouts) to every path that ends at
such an output delay, read from the reference register's own setup and hold checks
through the timer's path ends, not from report text (doc/checks.rst section 2.3).
Section 3 of runs/r26_signoff.rst gives the sample ports' figures before and after on
the release layouts.

3 Budgets
=========

doc/floorplan.rst section 5.2 derives each line from the worst leg of R21 and R22 with
the guard rule stated there, and section 5.3 gives the budget slack of each line at its
worst instance on the release layouts. The following table gives the worst budget
slack of each line before, on release 1.0's layouts (R19) against its budgets, and
after.

====================  ============  =============  =============  =============  =============
Line                  Delay         Budget 1.0     Slack R19      Budget 1.1     Slack R26
====================  ============  =============  =============  =============  =============
station inputs        input -max    450            -116.5         595            48.0
station inputs        input -min    0              33.2           0              49.2
``chan_credit``       output -max   600            118.4          525            91.9
``chan_credit``       output -min   0              -1.5           -45            -0.9
``gram_*``            output -max   700            18.6           735            109.5
``gram_*``            output -min   0              -15.5          -25            -2.6
``inv_*``             input -max    650            28.2           640            56.1
``inv_*``             input -min    0              41.1           0              73.9
``sample_*``          output -max   400            -67.0          440            34.5
``sample_*``          output -min   0              -26.4          0              19.4
ring inputs           input -max    4000           -109.4         4325           211.0
ring inputs           input -min    0              45.3           0              48.8
ring outputs          output -max   4000           -109.4         4235           223.0
ring outputs          output -min   0              -17.8          -30            31.8
``scan_in[3:0]``      input -max    300            -213.9         525            19.6
``scan_in[3:0]``      input -min    0              52.4           0              65.3
``scan_out[3:0]``     output -max   600            126.6          570            193.1
``scan_out[3:0]``     output -min   0              -11.2          -15            40.2
====================  ============  =============  =============  =============  =============

Budgets and slacks are in ps, at the worst instance of each line, in the func mode
(the core chains' lines of release 1.1 are those of func.sdc; shift.sdc gives them 710
and 750 ps). R19 was measured before the reference credit of section 2, R26 with it.
Sixteen lines hold on R26; the two min lines that overrun are the subject of
runs/r26_signoff.rst section 6.

4 Layouts
=========

The partition's figures at the flow's last stage are given in the following table.
The top was laid out again in each round against the partition's views.

=====  ============  ===========  ===========  ==========  ==========
Run    Cells         Utilization  Setup (ps)   Cells top   Budgets
=====  ============  ===========  ===========  ==========  ==========
R19    28,262        52.1%        +10.0        46,596      release 1.0
R21    29,467        52.9%        -1.7         46,806      estimates
R22    28,955        52.6%        +0.6         46,758      from R21
R23    29,117        52.6%        +0.8         46,726      715a818
=====  ============  ===========  ===========  ==========  ==========

The new budgets cost the partition about 850 cells and 87 um2 of cell area over R19
(4,111.1 against 4,024.2 um2 at sign-off), mostly hold buffers at the outputs whose
min budgets are now negative, and port buffers sized for the tighter max lines. The
partition's flow times its output delays against the reference's early arrival for
setup, about 90 ps harder than sign-off, so its last stage reads less slack than
sign-off does.

5 Not checked
=============

The legs of R21 and R22 were measured once each; a later top layout can move a leg by
up to 150 ps where the top's own hold buffers sit (``scan_out[3:0]`` at P7), and the
guard band does not cover that. ``make flat-budgets`` on each release's layouts is the
check. R21's and R22's logs were kept only on the machine that ran them.
