.. ============================================================================
.. r12_top_grid_band.rst: the top's power grid, south band and port buffers
.. ============================================================================

===================================================================
R12: the top's power grid, south band, port buffers and slew margin
===================================================================

R10 left three sign-off failures at the top: static drop (7.10% on VDD, 5.72% on
VSS, limit 2.5%), 35 slew misses on hold buffers of the sample nets, and 176 ports
with no buffer of the top's own. Each try below was a rebuild of the top from its
floorplan against the partition of R11, judged at global routing or by sign-off's
slack, electrical and ir checks run alone.

1 Static drop
=============

Sign-off reported the worst point of both rails at the middle of a partition::

    drop/VDD fail 7.1003 % (at most 2.5), 49.7 mV at u_partition_0 (64.53, 69.513)
    drop/VSS fail 5.7216 % (at most 2.5), 40.1 mV at u_partition_0 (64.53, 69.129)

Its current file showed why: each partition's 43.3 mW (62 mA) enters the grid at
the middle of its 26 M6 supply pins, and rose through the two M7 straps nearest
that line (2.2 mA in a single M6 segment beside it). With the floorplan's grid and
the partitions' power alone, OpenROAD's drop analysis, fed at the same bump points,
gave the following (a scratch estimate on the floorplan, not a sign-off figure).

=================================================  ===========  ==========
Grid                                               Bump pitch   Drop, VDD
=================================================  ===========  ==========
R10: M7 0.544/10.8, M8 and M9 1.6/15.0             60 um        6.85%
M8 and M9 1.8/5.68                                 60 um        2.20%
the same                                           50 um        2.11%
the same                                           40 um        1.80%
the same, M7 0.64 wide                             60 um        2.26%
M8, M9 1.8/5.68, M7 0.544/5.4 over the whole die   60 um        1.64%
M8, M9 1.8/5.68, M7 0.544/5.4 over partitions      60 um        1.63%
M8, M9 1.8/5.68, M7 0.544/2.7 over partitions      60 um        1.32%
=================================================  ===========  ==========

The M7 near each partition's middle, not the bumps, set the drop. M7 at 5.4 um over
the whole die stopped detailed routing with 2,294 violations after a global route
that overflowed by 1,336, mostly on M4 and M5: each strip M7 strap brings a via
stack from every rail, which closes M3 to M6 columns in the strip. The dense M7 was
therefore put in a macro grid over the partitions, where no top signal needs M7,
and the strip kept 10.8 um.

2 South band
============

Port buffers for the sample ports need rows between each partition pin and its die
pin. Five rows (0.54 to 1.89 um) now run under the partitions.

- With the partitions right on the band's top rail, the band's rows had no VDD
  strap (the macro grid ended the strip's straps), and global routing then found
  four gcells with no free track at partition pins, one of them at x = 207.5 um,
  where a strip strap's via stacks stand right under a sample pin::

      [ERROR GRT-0116] Global routing finished with congestion.

- With a gap of 0.4 um between the band's top rail and the partitions, the sample
  routes jog round the via stacks on M4; a thin M8 pair over the band joins the
  band's M7 stubs to M9. Global routing then had no overflow.

3 Sign-off checks run alone
===========================

On the top with the new grid, the band and the port buffers (slack, electrical and
ir checks, 4 cores):

=======================  ===========================================================
Check                    Result
=======================  ===========================================================
ir                       0.61% VDD, 0.64% VSS, worst at strip clock buffers
port_buffers             pass (500 port buffers; one inserted by the new step)
slew                     78 pins over at SS: far loads of a scan_en repeater,
                         338 ps against 320
setup, hold              +3.3 ps at SS, +4.9 ps at FF
=======================  ===========================================================

The flow's own extraction saw those slews within the limit, so repair now keeps 10%
of each slew and load limit in hand at the top. Rebuilt that way, the top passed the
electrical check (no slew, load or fanout miss) and slack, at +5.3 ps setup and
+9.1 ps hold.
