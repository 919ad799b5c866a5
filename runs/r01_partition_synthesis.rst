.. ============================================================================
.. r01_partition_synthesis.rst: first partition count and LANES
.. ============================================================================

=============================================
R01: first synthesis of the antenna partition
=============================================

The partition was synthesized alone at full size with LANES = 2 (commit 6bd300c), from
the SS Liberty of LVT, RVT and SLVT cells and the memory's Liberty, at 904.22 ps with
27 ps of uncertainty. It was built a second time against 804 ps to see its margin.

The results are given in the following table.

=========  ======  =========  ==========  ===================================
Clock      Cells   Registers  Area (um2)  Slack by the layout estimate
=========  ======  =========  ==========  ===================================
904 ps     24,263  3,457      7,527.6     met, 0 ps to spare
804 ps     25,600  3,457      7,637.3     met by 6 ps, about 106 ps at 904 ps
=========  ======  =========  ==========  ===================================

The area includes the six memories (4,213.4 um2). The plan builds LANES = 4 only if the
partition is more than 15% under its estimate of 24,000 cells, that is below 20,400.
At 24,263 cells LANES stays 2, and the planned size stands. The flow's own synthesis
of the same RTL later counted 25,446 cells with register keeping (R04).

The deepest stages were the 16x16 multipliers (about 850 ps by the estimate) and the
tone sum at edge 9.
