.. ============================================================================
.. r07_placement_closed.rst: both levels placed after the timing fixes
.. ============================================================================

===================================================
R07 and R08: both levels placed after timing fixes
===================================================

After R05 missed by 69 ps at the top, the causes read from its paths were fixed in the
RTL and the flow, and both levels were placed again on commit c702471. Timing is at SS
with 5% OCV and 27 ps uncertainty, with ideal clocks and estimated wires.

The largest cause was not in the first list. Legalization treated every placement
region as a fence for the buffers that repair adds, and those buffers belong to no
region, so every port buffer and repeater of the west quarter was pushed to about
x = 290 um and back: ``chan_valid`` has its pin at 58 um and its first buffer stood at
290 um. The flow now legalizes once after global placement, releases the regions, and
then stitches the chains and repairs. That alone took the top from -71.6 ps to
+42.0 ps on the earlier RTL, and from 49,508 to 42,580 cells.

The other fixes were the following:

- the port registers stand in a band 2.16 um high under their own pins, found by
  query;
- scan chains are stitched on legal locations, so no hop crosses the strip (the scan
  input's setup check is active in functional mode, so no exception was added), and
  no chain ends on a synchronizer's first stage;
- reduce_invert's 18x18 products take two cycles (group loop 18 cycles), and the
  scaler's sum is carry-save at edge 1;
- reduce_invert and the bus stations take the core reset through registers of their
  own, so the placer no longer copies the synchronizer's last stage.

The results are given in the following table.

====================  ===================  ===================  ===================
Figure                partition, R04       top, R05             top, R08
====================  ===================  ===================  ===================
cells, synthesis      25,446               31,105               31,495
cells, placed         26,729               50,438               43,134
SLVT share            22.7%                19.9%                7.3%
WNS                   +42.0 ps             -69.4 ps             +41.0 ps
TNS                   0                    -1,243.2 ps          0
====================  ===================  ===================  ===================

The partition on the same commit (R07) placed at +35.5 ps with 26,730 cells, 25.5%
SLVT and 47.3% utilization. The top's worst paths are now reduce_invert's half
products::

    u_reduce_invert.partial_low_2[27]/D    844.29  803.29   41.00 (MET)
    u_reduce_invert.operand_1_b[12]/D      846.72  798.69   48.03 (MET)

Every top bus leg meets by at least 128 ps, and all 166 north port registers are
within 2.6 um of the north edge. The top's slack moves by about 15 ps between runs of
different netlists. Hold was not repaired and clock trees were not built, so these
are placement figures only.
