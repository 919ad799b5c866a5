.. ============================================================================
.. r14_clock_trunk.rst: designed trunk, fenced band, hold and ECO stage
.. ============================================================================

==========================================================
R14: designed clock trunk, fenced south band, hold, ECO
==========================================================

R13 met sign-off at both levels but missed the clock plan at the port registers, let
the placer fill the south band, and padded the top's inputs for hold on placement's
estimates. R14 is the series of layout runs that took each cause in turn, on the
frozen RTL, at commits 6fcefdd and c75878d and the trials between them. The figures
below come from the flow's own extraction unless a line says otherwise.

1 Clock insertion at the port registers
=======================================

R13 measured 674.2 ps mean insertion at the 465 port registers at SS, with 65.1 ps
of spread. Its tree, left to the builder, reached the partitions' clock pins after
512 to 535 ps in 14 levels, and the partition's own tree added 134 ps to its sample
registers::

    clkbuf_0_core_clk ... clkbuf_5_1_0_core_clk       288.5   six BUFx12f in a row
    clkbuf_6_2_0_core_clk (BUFx4_ASAP7_75t_L)          366.0
    clkbuf_leaf_10_core_clk                            558.5
    u_partition_7/clkbuf_leaf_21_core_clk               702.2

A trunk was then designed in flow/precoder/clock.tcl, a balanced tree of fixed
buffers from the west pin to a tap over each partition's clock pin (doc/floorplan.rst
section 6). Three forms were laid out before the one that stands:

======================================  =========================================  ======================
Form                                    Result                                     Read from
======================================  =========================================  ======================
builder below eight taps, gates listed  branches behind the strip's eight clock    tree step (CTS-0928)
                                        gates 420.7 ps apart
BUFx24 every 250 um, M6 0.16 um wide    624 ps to P7's pin at SS, the wide wire    routed, OpenRCX
                                        jogged round the M7 straps' vias
BUFx16f every 125 um, double spacing,   501 ps to P7's pin at SS; the strip's      routed, OpenRCX and
strip tree from the pin                 own tree 366 ps, so 279 ps of spread       the flow's extraction
same, strip behind 11 BUFx4 (RVT)       strip 706 ps against the partitions'       global route
                                        606 at SS, 412 against 411 at FF
same, strip behind four trunk legs      620.7 / 489.0 / 412.7 ps mean at SS / TT   routed
                                        / FF, spread 23.5 / 18.7 / 26.8 ps
======================================  =========================================  ======================

The wide trunk is allowed by the width tables of M6 and M7, but the flow's estimate
priced it at 675 ps before the extraction rules were read, and the router broke it
into short M7 jogs. The chain of small buffers scales like cells from corner to
corner while the trunk scales like wire, so it could match the partitions at one
corner only. The delay line of trunk legs follows the trunk, and its spread is within
every tolerance.

No trunk on M6 reaches P7's pin, 937 um of trunk from the west pin, in the 300 ps
that the clock plan assumed; the trunk covers about 0.5 ps a micron at SS. The
targets at the port registers were therefore derived again from the routed trunk
(doc/floorplan.rst section 6.2): 620, 490 and 415 ps at SS, TT and FF, with the
tolerances unchanged. A first derivation from global-route estimates gave 610, 480
and 400 ps, under which FF missed by up to 6.5 ps, so check-port-skew on the closing
run reads the targets of c75878d.

2 South band
============

The band of five rows under the partitions was open to the placer in R13. The
floorplan check, given a band rule, read the R13 top as follows::

    check_floorplan: band holds 264 of 264 sample port buffers and 1721 other cells

Hard placement blockages now cover every free stretch of the band's rows from the
floorplan on (flow/precoder/band.tcl), and the sample ports' buffers, with the hold
buffers that repair adds on the sample nets, are placed there by script and fixed
after placement and after the repair on global-route wires. The ECO stage stops on any
other cell in the band, and the floorplan check fails on one (test-check-band moves a
symbol-scaler cell into the band).

=================================  ==========  ==========
Figure                             R13         R14
=================================  ==========  ==========
cells in the band, other           1,721       0
sample path buffers in the band    264         291
M7 signal wire over partitions     34,960 um   0
=================================  ==========  ==========

3 Hold padding at the top
=========================

R13's record put the top's hold buffers down to the SS and FF clock references mixing
in one session. Measured again, the flow's two-corner session gave the same FF
arrival and the same mean as a session with FF alone, both at the tree step
(393.7:448.1 ps at the register of chan_data[27]) and on the routed layout
(403.7:459.5 ps). The cause was the estimate instead. Hold was repaired at the tree
step on placement's estimate of the clock wires, where the north inputs missed by up
to 92 ps::

    [INFO RSZ-0046] Found 438 endpoints with hold violations.
         0 |       0 |       0 |  ...  | -92.125 | -14678.918 | u_symbol_scaler.port_sym_data\[43\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2262 hold buffers.

On the routed layout the same path kept 36.5 ps of hold slack at FF in flat timing
with sign-off's extraction, against the 2 ps margin that repair aims at, so about 35
to 40 ps of it was padding that the layout did not need. Hold is now repaired only on
global-route wires and in the ECO stage, and the estimates after the tree read the
kit's extraction rules. The figures of the closing run are given in
runs/r15_closing.rst.

4 ECO stage
===========

The router's incremental repair on extracted wires now runs as a stage of its own
(flow/common/eco.tcl, with flow/antenna_partition/eco.tcl and flow/precoder/eco.tcl),
between detailed routing and fill, and fill, the GDS, the views and sign-off read its
database. On the partition it found nothing to fix::

    [INFO RCX-0910] Routed: setup slack 23.381, total 0.000, hold slack 6.634, pins at or over limits 0.

On the top it cleared 75 pins at their slew or load limit, at a cost in setup slack::

    [INFO RCX-0910] Routed: setup slack 39.444, total 0.000, hold slack 7.524, pins at or over limits 75.
    [INFO RCX-0911] Round 1 kept: setup slack 2.711, total 0.000, hold slack 7.521, pins at or over limits 0.

5 Not checked
=============

The trials of section 1 were not run through sign-off; the one that stands was, in
R15. The wide trunk's slowness was read from OpenRCX on a route that still had three
shorts, away from the trunk. The partition's own insertion per corner was taken as
the difference between the mean at its sample registers and at its clock pins in
flat timing, not from the partition's own run.
