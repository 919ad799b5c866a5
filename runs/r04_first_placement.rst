.. ============================================================================
.. r04_first_placement.rst: both levels placed at full size
.. ============================================================================

============================================
R04 and R05: both levels placed at full size
============================================

Both levels were taken from synthesis through placement at full size (commit
9ccb437): scan flops swapped in after the floorplan, chains stitched by location after
global placement, repair and the SLVT limit applied, and the top placed against
abstract views of the placed partition (ideal clocks). The figures are given in the
following table.

====================  ===================  ===================
Figure                antenna_partition    precoder
====================  ===================  ===================
cells, synthesis      25,446               31,105
cells, placed         26,729               50,438
SLVT share            22.7%                19.9%
utilization           47.3% of the core    22% of the strip
WNS                   +42.0 ps             -69.4 ps
TNS                   0                    -1,243.2 ps
====================  ===================  ===================

The partition meets with margin. Its worst paths are the Gram squares and the ZF
products::

    u_update_writer.u_gram_partial.product_1[19]/D       835.66  793.67   41.99 (MET)
    u_update_writer.u_zf_former.partner_imag_c2_imag[31]/D  837.30  793.24   44.06 (MET)

The top misses by 69 ps. Its worst endpoints are listed below::

    u_ring_node.response_data[4]/SI                     820.41  889.84  -69.44 (VIOLATED)
    u_channel_distributor.port_first/D                  836.35  900.57  -64.22 (VIOLATED)
    u_channel_distributor.port_valid/D                  837.04  898.02  -60.98 (VIOLATED)
    u_channel_distributor.port_data[4]/D                821.25  876.84  -55.58 (VIOLATED)

Four causes were read from the paths and the picture:

- The channel port's registers were placed beside the distributor's logic rather than
  at their pins, so the 400 ps input delay met several hundred micrometres of wire.
- A scan hop from a far register into the ring node's SI pin is timed in functional
  mode.
- The products of reduce_invert and the scaler's edge-2 sum are about 25 logic levels.
- The synchronized core reset drives every top register along the 1,000 um strip in
  one cycle. The placer copied the synchronizer's last stage beside each group of
  registers, which breaks the synchronizer that sign-off checks.

The fixes that follow are register placement at the pins and a chain stitched by
location in the flow, a pipeline stage in reduce_invert's products, a carry-save
scaler sum, and local reset registers for the far units in the RTL.

The top's cell count (50,438 placed, 31,105 synthesized) is far over its estimate of
16,000. reduce_invert alone is about 16,000 cells and the scaler about 8,000; bus
repeaters and timing repair add about 19,000 at placement.
