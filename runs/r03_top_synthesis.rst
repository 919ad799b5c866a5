.. ============================================================================
.. r03_top_synthesis.rst: top-level synthesis timing
.. ============================================================================

===============================
R03: top-level synthesis timing
===============================

The top level was synthesized with the partitions as black boxes. A first run showed a
worst slack of -241 ps, all inside reduce_invert, although the unit alone had met with
about 100 ps to spare.

The figure did not stand. That run had been made from a scratch output folder, where
the synthesis script looked for the partition's timing views, did not find them and
went on without them, so the partitions had no arcs. It also used an older
reduce_invert, and -241 ps was the slack before repair, not the layout estimate, which
was -135 ps. The synthesis script now stops when the views are missing.

With the views read, the remaining short paths were the scaler's gain select in front
of its multipliers and the distributor's credit compare. Commit 94a7df1 split the
scaler's products into four 16x4 partials summed with the rounding, read the first
beat's gains a cycle ahead, and kept a credit-available bit per partition. The results
are given in the following table, for the layout estimate at 904.22 ps and for a run
with 80 ps added to the uncertainty, which shows the margin.

========================================  =====================  =====================
Measure                                   Before (645bbbd)       After (94a7df1)
========================================  =====================  =====================
layout estimate at 904.22 ps              +2 ps                  +5 ps
worst slack before repair                 -165.6 ps              -134.7 ps
scaler, 80 ps added                       -7.6 ps                met
reduce_invert, 80 ps added                +6.6 ps                -6.7 to -11.5 ps
cells, partitions as black boxes          29,001                 31,105
========================================  =====================  =====================

400,000 random cycles of the old and new RTL side by side matched at every output, and
the nine bench runs still passed. reduce_invert was left for the placed run to judge.
