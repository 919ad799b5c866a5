.. ============================================================================
.. floorplan.rst: floorplan, power, bus and clock plan of the precoder
.. ============================================================================

=================================
Sandstone-PRC precoder: floorplan
=================================

1 Design
========

The precoder is a strip of about 6:1. Eight copies of the hardened partition
``antenna_partition`` (P0 to P7) stand in one row on the die's south edge, west to
east, each with its sample port under it. A bus strip along the north edge holds the
top level's own logic and carries the east-west buses. Partitions use M1 to M6, the
top's signals go up to M7, and M8 and M9 carry power only.

The scripts find every object by query: memories by master name and hierarchy,
partitions by the sample port that they drive, strip units by instance name, and the
registers that launch long bus legs by tracing back from the pins that they feed.
The floorplan check (scripts/check_floorplan.tcl) holds each placed level to the
targets of this document. Figures of this document come from the placement runs. The
partition's memory model is typical-only, so every figure that involves a memory is
an estimate.

2 Antenna partition
===================

2.1 Outline
-----------

Utilization is counted on the routed partition as cells, taps and memories over the
core, and the specification sets it at 53%. The first outline was sized for cell
growth of 24% from the scan netlist to routing, the top of the kit's range, and the
routed partition then stood at 48.2% (R11), because its cells grew by 3.7% only.
The outline of RTL freeze is sized from the routed figures: cells grew by 3.3 to
3.7% (R11, R13), so the floorplan check allows 5%, and the core is sized for a
routed 52%, which keeps that allowance under 53%. The areas are given in the
following table.

=============================================  ===========
Item                                           Area (um2)
=============================================  ===========
six memories, 16.72 x 42.0 um each             4,213.4
cells at global placement (R13)                3,880.6
cells after routing, at 5% growth              4,074.6
well taps                                      53
routed total                                   8,341
core needed at 52%                             16,040
=============================================  ===========

The memory column sets the core height: three memories of 42.0 um with two gaps of
3.69 um, which hold the ring and scan pins between the memories' keep-outs, give
133.38 um (494 rows). The core width is then 119.34 um (2,210 sites), for a core of
15,918 um2. The outline is given in the following table.

=======================  ==================  ====================================
Item                     Value               Note
=======================  ==================  ====================================
die                      120.42 x 134.46 um  core plus 0.54 um on every side;
                                             16,192 um2
core                     119.34 x 133.38 um  15,918 um2
placed utilization       51.2%               global placement (R13)
routed utilization       52.0%               R13; limit 53%
memory keep-out          2.16 um             pin side, 1.08 um above and below
tap spacing              25 um               limit 30 um
=======================  ==================  ====================================

2.2 Memories
------------

Channel memories 0 to 2 stand in a column on the west side, mirrored (MY) so that
their pins face east. Memories 3 and 4 and the ZF memory stand on the east side in R0,
pins facing west. Bank 0 and the ZF memory are at the north end, near the channel and
coefficient pins. Each origin lies on the M4 track grid (0.048 um), so every memory
pin is on track. The logic between the columns is 88 um wide.

2.3 Pins
--------

The pin sides are given in the following table. Shares are of the die width, from
the west corner.

=========================================================  =====  =====  ===========
Ports                                                      Edge   Layer  Span
=========================================================  =====  =====  ===========
``chan_*``                                                 north  M5     0.17 to 0.38
``sym_*``, ``ring_clk``, resets, ``scan_en``               north  M5     0.40 to 0.61
``core_clk``                                               north  M5     0.50
``gram_*``, ``inv_*``                                      north  M5     0.63 to 0.84
``sample_*``                                               south  M5     0.35 to 0.65
``ring_in_*``, ``scan_in``                                 west   M4     upper gap
``ring_out_*``, ``scan_out``                               east   M4     upper gap
=========================================================  =====  =====  ===========

The clocks and resets enter from the north with the buses, because they come from
the top's strip. The ring and scan pins lie in the gap between the upper two
memories, since the memories block M1 to M4.

3 Top level
===========

3.1 Outline
-----------

The partitions stand on a pitch of 124.848 um (289 steps of 0.432 um, the common
grid of the site and the M4 and M5 tracks), so that partition pins land on the top's
tracks. The channels between them are 4.428 um wide, within the 10 um limit, and
carry the ring and scan hops on M4 and the power straps. The outline is given in the
following table.

=====================  ======================  ===========================================
Item                   Value                   Derivation
=====================  ======================  ===========================================
die                    998.676 x 169.83 um     2 x 2.16 + 7 x 124.848 + 120.42 wide
die area               169,605 um2
south band             5 rows, 1.35 um         from 0.54 to 1.89 um, sample port buffers
partitions             y = 2.304 um            0.4 um over the band, on the M4 track grid
bus strip              30.24 um, 112 rows      from 138.92 um to the core's top edge
aspect                 5.88 : 1                RTL freeze outline (R13)
strip utilization      22% placed (R08)        cells and taps over the strip's rows
=====================  ======================  ===========================================

Every port that switches has a buffer of the top's own, as sign-off asks. A sample
port's buffer stands in the south band, between its partition pin and its die pin.
The band's rails reach M7 by via stacks, which close their columns to M3 and M5, so
the partitions stand 0.4 um above the band's top rail: a sample route that meets a
via stack column under its partition pin jogs round it on M4 in that gap. With the
partitions right on the band's top rail, global routing found four gcells with no
track left at partition pins (R12).

The strip height follows from its busiest cut, beside ``reduce_invert``: four Gram
gather buses of 65 bits, the coefficient return of 65, the east symbol bus of 90, the
east channel bus of 69 and 4 credits, about 490 wires. M4 (48 nm pitch) and M6 (64
nm) give 36.5 horizontal tracks a micron, so at half of them 490 wires take 27 um.

3.2 Strip regions
-----------------

The top's units are synthesized as whole modules so that each cell carries its
unit's name, and the units that set the bus legs are held in regions of the strip.
The regions are given in the following table, as shares of the die width.

======================================================  ============  =============================
Cells                                                   Span          Reason
======================================================  ============  =============================
channel distributor, CU port, ring node, resets         0.00 to 0.11  north ports, west edge pins
registers that feed the bus stations                    0.19 to 0.25  start of the east leg
west bus stations (symbols, channels, credits)          0.22 to 0.28  above the P1 and P2 boundary
coefficient return registers                            0.48 to 0.52  equal legs to P0 and P7
east bus stations                                       0.56 to 0.62  above P4, west of P4 and P5
======================================================  ============  =============================

``symbol_scaler`` and ``reduce_invert`` have no region. Held in 0.11 to 0.24 and 0.42
to 0.58 of the width, their own wires overflowed the strip's horizontal tracks at
global routing (up to 171% of a gcell's tracks), because the partitions block M1 to
M6 and the strip's 30 um carry every horizontal wire. The top is placed
routability-driven, and timing-driven placement keeps each unit together (run R10).

The east stations stand west of the P4 and P5 boundary so that the leg from the west
quarter and the leg to P7 are both under 500 um.

Every north port register stands in a band under its own pins, 2.16 um (eight rows)
high and 2 um wider than the pins on each side. The band of an interface holds the
registers within one gate of its pins and the gates between them. The bands are given
in the following table.

================  ===========  ================================================
Band              Ports        Cells
================  ===========  ================================================
``symbol_port``   ``sym_*``    symbol port registers
``channel_port``  ``chan_*``   channel port registers, ``chan_ready`` register
``central_port``  ``cu_*``     central-unit port registers in both directions
================  ===========  ================================================

Legalization treats every region as a fence, and the buffers that repair adds belong
to no region. Left in place, the regions pushed the port buffers and repeaters of the
west quarter out to x = 290 um, east of the last region there, and back. The regions
therefore serve global placement and the first legalization only, and are released
before the scan chains, the port buffers and repair.

3.3 Pins
--------

The north pins follow the fronthaul engine's order (interface specification, section
2.1), placed by script from a table from x = 20.172 um at a pitch of 0.576 um on M5.
The 201 pins end at x = 135.37 um, inside the west quarter. Each sample pin stands
right under the partition pin that drives it, on M5. ``core_clk`` and ``ring_clk``
enter the west edge at the strip's middle. The resets, ``scan_en``, ``ring_in`` and the
top's own chains 5 and 6 enter the west edge beside the strip. The partition chains
0 to 4 enter beside P0, and ``ring_out`` and chains 0 to 4 leave beside P7 on the east
edge, all on M4.

3.4 Layers
----------

The routing layers are given in the following table.

===========  =============  ================================  =========================
Level        Signals        Power                             Pins
===========  =============  ================================  =========================
partition    M2 to M6       M1, M2 rails; M5, M6 straps       signals M4, M5; power M6
top          M2 to M7       M1, M2 rails; M7, M8, M9 straps   signals M4, M5; power M9
===========  =============  ================================  =========================

M7 is vertical and M8 and M9 carry power, so no horizontal top layer crosses a
partition. East-west buses run on M4 and M6 in the strip, and drops to partition pins
on M5 and M7. Placement estimates the top's wires on M4 to M7, with a repeater at
most every 120 um.

4 Power
=======

The static drop limit of 3% per rail is shared: 0.5% inside a partition and 2.5% at
the top, because the top carries the whole strip's current through M9. The grids are
given in the following table.

==============  =====  ==========  ===========  ==========================================
Grid            Layer  Width (um)  Pitch (um)   Connection
==============  =====  ==========  ===========  ==========================================
partition       M1     0.018       rows         rails
partition       M2     0.018       rows         rails, vias to M5
partition       M5     0.12        5.4          crosses every memory M4 rail (0.768 um)
partition       M6     0.288       5.4          partition power pins
top strip       M1/M2  0.018       rows         via stacks to M7 only, M4 to M6 kept free
top             M7     0.544       10.8         strip, channels and south band
partitions      M7     0.544       5.4          macro grid over each partition, down to
                                                its M6 pins, cut pitch 0.078
top             M8     1.8         5.68         to M7 and M9
south band      M8     0.3         one pair     joins the band's M7 stubs to M9
top             M9     1.8         5.68         bump feed points, M8 to M9 cut pitch 0.114
==============  =====  ==========  ===========  ==========================================

The memories' supply pins are M4 rails across the whole macro, so each core M5 strap
that passes over a memory picks up every rail, and the straps' offset keeps them clear
of the memory edges.

A kit measurement fed at points on the M9 straps under a 16 um pad, each rail's
bumps 50 um apart at 1.6 W/mm2, read 1.3%. The drop of a mesh fed on a square grid
grows with the square of the pitch, so the 2.5% share allows 50 x sqrt(2.5 / 1.3) =
69 um, and the bump pitch is 60 um for each rail.

The first routed top (R10), with 1.6 um M8 and M9 straps at 15 um and M7 at 10.8 um
everywhere, read 7.10% on VDD and 5.72% on VSS. The top draws 362 mW, of which the
eight partitions draw 43.3 mW each (their own sign-off's power at the workload), and
sign-off takes each partition's power at the middle of its M6 supply pins. Each
partition's 62 mA then rose through the two M7 straps nearest its middle, and the
worst drop stood at that point in every partition. An estimate in the same solver,
with the partitions' power alone on the floorplan's grid, gave 6.85% for that grid;
2.20% with 1.8 um M8 and M9 straps at 5.68 um (the kit's widest, 2 um, less a
margin, at the 1 um spacing of wide metal); and 1.61% with M7 at 5.4 um over the
partitions as well. A 40 um bump pitch gave 1.80% with the sparse M7, so the M7 over
the partitions, not the bumps, set the drop. No top signal needs M7 over a
partition (R10 routed M7 only at their north edges), so the partitions' macro grid carries the dense
M7, and the strip keeps 10.8 um, since each strip M7 strap's via stacks close M3 to
M6 columns: M7 at 5.4 um over the whole die overflowed global routing by 1,336
(R12). Under the partitions the strip's M7 straps reach only the south band,
so a thin M8 pair over the band joins them to M9. The routed top reads 0.61% on VDD
and 0.64% on VSS (R11), worst at clock buffers in the strip, with the memory power
estimate of 2.5 mW each. VDD bumps stand at x = 30 + 60i, y = 27 + 60j um, and VSS
bumps half a pitch east, 51 for VDD and 48 for VSS. The floorplan writes the feed points on the M9
straps under each pad to build/flow/precoder/power_sources.toml in sign-off's
``[power]`` form.

5 Bus plan
==========

5.1 Buses
---------

The top's buses run east and west in the strip and drop to the partitions' north
pins. The samples leave each partition's south pins through the south band, and the
ring and the scan chains hop between neighbouring partitions through the channels
on M4. The symbol bus carries 64 data bits, 8 exponent bits, the output shift (5),
the pair (9), live, first and valid, and the core reset rides with it. Each half of
the die has its own stations, so every partition sees every stage on the same edge.

A leg is every net from its source unit to its sink unit, through the buffers and
inverters between them. Bits counts the leg's driving pins. Wire is the routed
length of the leg's nets in the DEF, by layer, and the longest net is the longest
wire without a repeater, from one driver to all its loads. The repeaters include
the buffers that repair added for hold, which are also counted apart. A station is
placed at the mean of its cells, and the bus reset register counts as a station of
the core reset. Slacks are the worst of any path through the leg's sink
pins, timed flat across both levels with sign-off's extraction of each corner, in
the functional mode, with 5% derates (10% on the memories) and the uncertainties of
the constraints.
Nets from the scaler and the distributor up to the split towards the two stations
count in both legs of their bus, and so do the core reset's nets from the
synchronizer.

The following table gives every leg of the routed top of run R32, the release run of
release 1.3, as scripts/bus_plan.tcl measures it with sign-off's extraction.

.. Table written by scripts/bus_plan.tcl, to be regenerated rather than edited.

==================  ==============================  ====  ======  =====  ======  =====  ======  =====  =========  ========  ===========  =====================================  ========================  ========  =======
Bus                 Leg                             Bits  M2      M3     M4      M5     M6      M7     Repeaters  For hold  Longest net  Stations                               Feedthrough               Setup SS  Hold FF
                                                          (um)    (um)   (um)    (um)   (um)    (um)                        (um)         (um, um)                                                         (ps)      (ps)
==================  ==============================  ====  ======  =====  ======  =====  ======  =====  =========  ========  ===========  =====================================  ========================  ========  =======
scaled symbols      scaler to west station          89    1,314   269    1,013   29     143     0.8    19         0         78           u_station_symbol_west (274.1, 153.4)   none, strip               489.7     51.7
scaled symbols      scaler to east station          88    8,050   1,100  12,989  447    4,667   136    528        0         90           u_station_symbol_east (568.3, 147.4)   none, strip               122.1     175.0
scaled symbols      west station to P0-P3           89    14,511  3,844  13,796  2,537  5,020   617    841        2         141          u_station_symbol_west (274.1, 153.4)   none, strip and channels  199.4     36.5
scaled symbols      east station to P4-P7           89    5,505   1,641  15,060  2,198  12,645  763    732        119       111          u_station_symbol_east (568.3, 147.4)   none, strip and channels  205.9     21.6
channels            distributor to west station     69    2,440   309    5,306   219    4,323   107    216        0         105          u_station_channel_west (271.2, 158.2)  none, strip               243.7     109.1
channels            distributor to east station     69    4,317   557    12,951  525    13,805  349    579        0         105          u_station_channel_east (567.7, 154.7)  none, strip               108.9     213.3
channels            west station to P0-P3           69    10,815  2,839  9,961   2,059  4,023   357    610        8         110          u_station_channel_west (271.2, 158.2)  none, strip and channels  215.8     39.2
channels            east station to P4-P7           69    5,663   1,254  10,098  1,896  9,076   928    524        70        120          u_station_channel_east (567.7, 154.7)  none, strip and channels  175.3     23.6
credits             P0-P3 to west station           4     328     22     114     42     47      1.1    6          0         83           u_station_credit_west (251.7, 147.4)   none, strip               269.3     133.9
credits             P4-P7 to east station           4     454     56     197     6.9    3.9            13         2         79           u_station_credit_east (595.5, 139.9)   none, strip               223.4     146.5
credits             west station to distributor     4     391     28     399     4.3    136     1.3    18         0         74           u_station_credit_west (251.7, 147.4)   none, strip               168.0     169.6
credits             east station to distributor     4     686     91     490     82     1,140   70     45         0         95           u_station_credit_east (595.5, 139.9)   none, strip               130.0     274.8
core reset          synchronizer to stations        1     19      33     169     30     420     57     18         0         87           bus_reset_n$_DFF_P_ (621.8, 151.6)     none, strip               178.9     149.6
                                                                                                                                         u_station_channel_east (567.7, 154.7)
                                                                                                                                         u_station_channel_west (271.2, 158.2)
                                                                                                                                         u_station_credit_east (595.5, 139.9)
                                                                                                                                         u_station_credit_west (251.7, 147.4)
                                                                                                                                         u_station_symbol_east (568.3, 147.4)
                                                                                                                                         u_station_symbol_west (274.1, 153.4)
core reset          bus reset register to stations  1     178     13     167     3.7    8.3            7          0         70           bus_reset_n$_DFF_P_ (621.8, 151.6)     none, strip               191.0     43.4
                                                                                                                                         u_station_symbol_east (568.3, 147.4)
                                                                                                                                         u_station_symbol_west (274.1, 153.4)
core reset          west station to P0-P3           1     190     45     165     13     19             11         0         63           u_station_symbol_west (274.1, 153.4)   none, strip               162.3     56.2
core reset          east station to P4-P7           1     124     23     149     28     101     4.2    8          1         74           u_station_symbol_east (568.3, 147.4)   none, strip               212.9     40.3
Gram gather         P0 to reduce_invert             65    6,637   857    13,563  1,117  14,969  841    594        0         107          none                                   none, strip               86.1      184.2
Gram gather         P1 to reduce_invert             65    6,673   873    12,127  958    8,523   410    484        0         91           none                                   none, strip               86.5      172.0
Gram gather         P2 to reduce_invert             65    9,302   892    8,074   900    1,191   145    384        12        96           none                                   none, strip               131.4     96.6
Gram gather         P3 to reduce_invert             65    6,345   680    4,316   677    447     43     263        78        103          none                                   none, strip               307.2     74.0
Gram gather         P4 to reduce_invert             65    2,595   596    1,265   549    25      131    500        486       93           none                                   none, strip and channels  312.9     99.5
Gram gather         P5 to reduce_invert             65    1,211   464    1,125   483    675     111    583        583       88           none                                   none, strip               309.9     107.8
Gram gather         P6 to reduce_invert             65    5,017   530    4,730   535    1,185   38     329        185       91           none                                   none, strip               316.9     65.5
Gram gather         P7 to reduce_invert             65    6,127   536    10,082  601    2,920   92     275        0         107          none                                   none, strip               155.3     86.3
coefficient return  reduce_invert to P0-P7          65    9,260   2,056  18,017  3,234  29,391  3,001  1165       2         143          none                                   none, strip and channels  118.7     44.6
samples             P0 to south pins                33    5.3     31     5.9     40                    33         0         2.3          none                                   none, south band          217.8     26.7
samples             P1 to south pins                33    4.3     28     5.0     44                    33         0         2.0          none                                   none, south band          218.7     26.0
samples             P2 to south pins                33    5.1     28     5.9     43                    33         0         2.1          none                                   none, south band          218.5     26.3
samples             P3 to south pins                33    3.9     25     5.0     46                    33         0         1.7          none                                   none, south band          218.6     26.1
samples             P4 to south pins                33    5.4     30     7.0     41                    33         0         2.3          none                                   none, south band          198.2     35.3
samples             P5 to south pins                33    4.0     26     5.0     45                    33         0         1.7          none                                   none, south band          198.0     35.5
samples             P6 to south pins                33    5.5     31     6.9     41                    33         0         2.2          none                                   none, south band          200.4     33.6
samples             P7 to south pins                33    4.8     28     6.3     43                    33         0         2.0          none                                   none, south band          200.7     33.4
ring                ring node to P0                 9     3.6     183    4.0     201    1.1     83     9          0         56           none                                   none, channels and strip  9637.8    80.4
ring                P0 to P1                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9552.8    69.4
ring                P1 to P2                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9512.6    83.9
ring                P2 to P3                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9538.7    93.8
ring                P3 to P4                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9550.1    71.4
ring                P4 to P5                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9532.1    64.2
ring                P5 to P6                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9534.8    93.0
ring                P6 to P7                        9     0.1     0.2    40      0.1    0.1            0          0         4.6          none                                   none, channels            9547.8    84.9
ring                P7 to east pins                 9     17      200    29      624    12             9          0         51           none                                   none, channels and strip  5531.3    86.9
ring                reset synchronizer to P0-P7     1     776     120    154     9.8    9.2     5.2    25         0         72           none                                   none, strip               7751.4    136.0
scan chains 0-4     west pins to P0                 5     7.2     49     7.3     219    5.1     175    19         14        46           none                                   none, channels and strip  198.4     24.8
scan chains 0-4     P0 to P1                        5     4.3     104    20      211    1.9     41     4          4         50           none                                   none, channels and strip  471.8     67.1
scan chains 0-4     P1 to P2                        5     3.2     61     24      254    1.0     42     4          4         49           none                                   none, channels and strip  459.1     81.6
scan chains 0-4     P2 to P3                        5     3.8     59     17      295    5.0            4          4         49           none                                   none, channels and strip  452.6     91.5
scan chains 0-4     P3 to P4                        5     11      13     18      128    13      213    12         12        49           none                                   none, channels and strip  376.2     69.0
scan chains 0-4     P4 to P5                        5     1.4     138    19      183    4.1     31     4          4         49           none                                   none, channels and strip  463.9     61.9
scan chains 0-4     P5 to P6                        5     2.6     93     19      260    2.7            4          4         49           none                                   none, channels and strip  453.6     90.7
scan chains 0-4     P6 to P7                        5     2.4     133    18      186    3.0     32     4          4         48           none                                   none, channels and strip  470.0     82.6
scan chains 0-4     P7 to east pins                 5     4.2     48     9.0     219    3.3     176    17         12        46           none                                   none, channels and strip  127.6     83.9
==================  ==============================  ====  ======  =====  ======  =====  ======  =====  =========  ========  ===========  =====================================  ========================  ========  =======

No leg needs a feedthrough pin. Every leg's wire stays outside the partitions'
footprints, and the Feedthrough column names where it runs instead. No timing path
enters a partition and leaves it without a register, so the partitions have no
feedthrough pins either. The longest net of any leg is 143 um (the coefficient return
from ``reduce_invert``), against the 120 um repeater spacing that placement is given.

The worst setup slack is +86.1 ps, on the Gram gather from P0, and the worst hold
slack is +21.6 ps, from the east symbol station to P4 to P7. The Gram legs from P4,
P5 and P6 carry 486, 583 and 185 hold buffers, most of their repeaters, and each
sample leg 33 repeaters, set into the south band with the port buffers. Only the
functional mode is measured. The scan hops are timed in it too, at the core clock's
period. The sample legs end at ports whose delays count from one reference register of
the top, whose clock path is derated with no reconvergence credit and no allowance for
that register's spread, so their slacks (198.0 to 218.7 ps) lie under check-flat's
(+283.5 ps at the worst sample port), which counts them as sign-off does
(doc/checks.rst section 2.3).

5.2 Partition port budgets
--------------------------

Each budget line gives the top's leg to the partition pin its worst measured length
at the eight instances plus a guard band, and leaves the partition the rest of the
period. A leg is the budget at which the line's budget slack is zero (doc/checks.rst
section 2.3), counted from the partition's reference register, the register nearest
the mean clock arrival of the instance. The guard band follows one rule:

- A max budget is the worst leg at SS plus 2% of the period of the line's clock, 18.1
  ps at ``core_clk`` in the func mode and 200 ps at ``ring_clk`` and at the 10 ns
  ``core_clk`` of the shift mode, rounded up to 5 ps.
- A min budget is the worst leg at FF less 10 ps, a little over the hold uncertainty,
  rounded down to 5 ps, and never above 0, so the partition keeps its own hold margin
  at its inputs. Hold does not scale with the period, so this guard is the same at
  every clock.

The legs were measured by ``make flat-budgets`` on two rounds of layouts, R21 (the
partition laid out against first estimates of these budgets, the top against its views,
with sign-off's extraction of the top) and R22 (both levels laid out again against the
budgets derived from R21, with the router's extraction). Each line takes its worst leg
over both rounds, because the top's hold buffers and the partition's clock tree move
the legs by up to 150 ps (``scan_out[3:0]`` at P7) from one round to the next. The
following table gives each line, with the partition's share T - u - D of a max budget D.

==============================  ======  ===============  ===========  ======  ===========  ===============  ======
Ports                           Mode    Max leg (ps)     Max budget   Share   Min leg      Min budget (ps)  Clock
==============================  ======  ===============  ===========  ======  ===========  ===============  ======
station inputs (1)              both    576.3 at P0      in 595       282     36.5 at P4   in 0             core
``chan_credit``                 both    504.1 at P0      out 525      352     -32.9 at P2  out -45          core
``gram_*``                      both    714.0 at P0      out 735      142     -14.4 at P4  out -25          core
``inv_*``                       both    619.8 at P0      in 640       237     51.6 at P3   in 0             core
``sample_*``                    both    421.7 at P0      out 440      437     19.3 at P7   out 0            core
``scan_in[3:0]``                func    505.7 at P0      in 525       352     56.2 at P0   in 0             core
``scan_out[3:0]``               func    547.0 at P7      out 570      307     -4.7 at P3   out -15          core
``scan_in[3:0]``                shift   505.7 at P0      in 710       9,263   56.2 at P0   in 0             core
``scan_out[3:0]``               shift   547.0 at P7      out 750      9,223   -4.7 at P3   out -15          core
ring inputs (2)                 both    4,123.6 at P0    in 4,325     5,648   47.7 at P0   in 0             ring
ring outputs (3)                both    4,031.8 at P7    out 4,235    5,738   -15.8 at P2  out -30          ring
==============================  ======  ===============  ===========  ======  ===========  ===============  ======

Notes: (1) ``sym_*``, ``chan_valid``, ``chan_first``, ``chan_data*`` and
``core_rst_n``; (2) ``ring_in_*``, ``ring_rst_n`` and ``scan_in[4]``; (3)
``ring_out_*`` and ``scan_out[4]``.

The budgets stand in constraints/antenna_partition/ports.sdc, but those of the core
scan chains, which stand in the file of each mode. The chains shift only in the shift
mode, where ``core_clk`` runs at 10 ns and their lines get that mode's guard. The scan
flop keeps its setup and hold checks on SI with ``scan_en`` low, so the func mode times
the same wires at the core clock, and those lines are derived from the same legs with
the func mode's guard. They carry no data in that mode.

A leg holds what the top adds between its own register or port and the partition pin,
and the clock offset between the two ends. The ring lines count the top's own port
budget of 4,000 ps plus the hop to P0 or from P7. The min lines carry the offset between
the partitions' reference registers and the top's capture registers. At FF the credit
station that takes ``chan_credit`` from P2 is clocked 55 ps after P2's reference
register (late against early), and its gate and hold time cover only part of that, so
P2 must hold ``chan_credit`` 33 ps past its own clock. ``gram_*`` and the ring outputs
need 14 and 16 ps in the same way. The core chains reach P0 from the top's west pins, whose
input delay is 290 ps, over about 230 um and six hold buffers of the top, which account
for the longest chain leg.

The smallest share, 142 ps for ``gram_*``, holds the partition's own side of that path
(119 ps from the reference clock to the pin at P0 on R21, for the clock to output, one
gate, a hold buffer and the port buffer) with 23 ps to spare, so no leg was moved in the
layout. The top's own hold buffers make the longest legs of ``scan_out[3:0]`` and the
core chains, since the top's flow pads those paths for hold at its own ports. Every
input of the partition is registered at its pin and every output comes from a register
next to its pin. Every port has the driver BUFx4_ASAP7_75t_R and a load of 10 fF, as at
the top.

5.3 Measured budget slack
-------------------------

``make flat-budgets`` measures each budget line of the partition at all eight instances
in the flat timing of both levels, in the func and the shift mode, with sign-off's
extraction of each level (doc/checks.rst section 2.3 gives the formulas). The following
table gives the worst instance of each line on the layouts of run R32, the release run
of release 1.3 (``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
b1a28fa, whose budgets are those of section 5.2), with the memories derated by 10% as
in the partition's constraints; a negative budget slack means that the top's leg takes
more of the period than the budget assumed.

.. Table written by scripts/budget_table.tcl (build/checks/flat/budgets.rst), to be regenerated rather than edited.

===================================================  =====  ===========  ===========  ========  ======  ========  =================  ==================================  ===============  ========  ===========
Ports                                                Mode   Delay        Budget (ps)  Clock     Corner  Leg (ps)  Budget slack (ps)  Worst partition pin                 Flat slack (ps)  Measured  Unconnected
===================================================  =====  ===========  ===========  ========  ======  ========  =================  ==================================  ===============  ========  ===========
``$station_inputs``                                  func   input -max   595          core_clk  SS      460.5     134.5              ``u_partition_0/sym_exponent[6]``   212.4            1248      0
``$station_inputs``                                  func   input -min   0            core_clk  FF      49.4      49.4               ``u_partition_4/chan_data[54]``     34.3             1248      0
``chan_credit``                                      func   output -max  525          core_clk  SS      432.2     92.8               ``u_partition_6/chan_credit``       223.4            8         0
``chan_credit``                                      func   output -min  -45          core_clk  FF      52.6      97.6               ``u_partition_1/chan_credit``       133.9            8         0
``gram_*``                                           func   output -max  735          core_clk  SS      675.3     59.7               ``u_partition_0/gram_data[27]``     86.1             520       0
``gram_*``                                           func   output -min  -25          core_clk  FF      29.0      54.0               ``u_partition_6/gram_data[28]``     65.5             520       0
``inv_*``                                            func   input -max   640          core_clk  SS      519.3     120.7              ``u_partition_0/inv_data[26]``      118.7            448       72
``inv_*``                                            func   input -min   0            core_clk  FF      64.7      64.7               ``u_partition_4/inv_data[19]``      47.4             448       72
``sample_*``                                         func   output -max  440          core_clk  SS      380.2     59.8               ``u_partition_5/sample_data[30]``   316.5            264       0
``sample_*``                                         func   output -min  0            core_clk  FF      23.8      23.8               ``u_partition_1/sample_data[9]``    84.2             264       0
``$ring_inputs``                                     func   input -max   4325         ring_clk  SS      4116.1    208.9              ``u_partition_0/scan_in[4]``        5702.1           88        0
``$ring_inputs``                                     func   input -min   0            ring_clk  FF      53.2      53.2               ``u_partition_0/scan_in[4]``        24.7             88        0
``$ring_outputs``                                    func   output -max  4235         ring_clk  SS      4045.9    189.1              ``u_partition_7/ring_out_data[2]``  5732.2           80        0
``$ring_outputs``                                    func   output -min  -30          ring_clk  FF      -8.6      21.4               ``u_partition_4/scan_out[4]``       61.9             80        0
``scan_in[0] scan_in[1] scan_in[2] scan_in[3]``      func   input -max   525          core_clk  SS      432.7     92.3               ``u_partition_0/scan_in[0]``        197.8            32        0
``scan_in[0] scan_in[1] scan_in[2] scan_in[3]``      func   input -min   0            core_clk  FF      53.4      53.4               ``u_partition_0/scan_in[3]``        38.8             32        0
``scan_out[0] scan_out[1] scan_out[2] scan_out[3]``  func   output -max  570          core_clk  SS      500.9     69.1               ``u_partition_7/scan_out[2]``       214.8            32        0
``scan_out[0] scan_out[1] scan_out[2] scan_out[3]``  func   output -min  -15          core_clk  FF      48.4      63.4               ``u_partition_1/scan_out[1]``       108.2            32        0
``$station_inputs``                                  shift  input -max   595          core_clk  SS      460.5     134.5              ``u_partition_0/sym_exponent[6]``   9308.2           1248      0
``$station_inputs``                                  shift  input -min   0            core_clk  FF      49.4      49.4               ``u_partition_4/chan_data[54]``     34.3             1248      0
``chan_credit``                                      shift  output -max  525          core_clk  SS      432.2     92.8               ``u_partition_6/chan_credit``       9319.2           8         0
``chan_credit``                                      shift  output -min  -45          core_clk  FF      52.6      97.6               ``u_partition_1/chan_credit``       133.9            8         0
``gram_*``                                           shift  output -max  735          core_clk  SS      675.3     59.7               ``u_partition_0/gram_data[27]``     9181.9           520       0
``gram_*``                                           shift  output -min  -25          core_clk  FF      29.0      54.0               ``u_partition_6/gram_data[28]``     65.5             520       0
``inv_*``                                            shift  input -max   640          core_clk  SS      519.3     120.7              ``u_partition_0/inv_data[26]``      9214.5           448       72
``inv_*``                                            shift  input -min   0            core_clk  FF      64.7      64.7               ``u_partition_4/inv_data[19]``      47.4             448       72
``sample_*``                                         shift  output -max  440          core_clk  SS      380.2     59.8               ``u_partition_5/sample_data[30]``   9412.2           264       0
``sample_*``                                         shift  output -min  0            core_clk  FF      23.8      23.8               ``u_partition_1/sample_data[9]``    84.2             264       0
``$ring_inputs``                                     shift  input -max   4325         ring_clk  SS      4116.1    208.9              ``u_partition_0/scan_in[4]``        5702.1           88        0
``$ring_inputs``                                     shift  input -min   0            ring_clk  FF      53.2      53.2               ``u_partition_0/scan_in[4]``        24.7             88        0
``$ring_outputs``                                    shift  output -max  4235         ring_clk  SS      4045.9    189.1              ``u_partition_7/ring_out_data[2]``  5732.2           80        0
``$ring_outputs``                                    shift  output -min  -30          ring_clk  FF      -8.6      21.4               ``u_partition_4/scan_out[4]``       61.9             80        0
``scan_in[0] scan_in[1] scan_in[2] scan_in[3]``      shift  input -max   710          core_clk  SS      432.7     277.3              ``u_partition_0/scan_in[0]``        9293.6           32        0
``scan_in[0] scan_in[1] scan_in[2] scan_in[3]``      shift  input -min   0            core_clk  FF      53.4      53.4               ``u_partition_0/scan_in[3]``        38.8             32        0
``scan_out[0] scan_out[1] scan_out[2] scan_out[3]``  shift  output -max  750          core_clk  SS      500.9     249.1              ``u_partition_7/scan_out[2]``       9310.6           32        0
``scan_out[0] scan_out[1] scan_out[2] scan_out[3]``  shift  output -min  -15          core_clk  FF      48.4      63.4               ``u_partition_1/scan_out[1]``       108.2            32        0
===================================================  =====  ===========  ===========  ========  ======  ========  =================  ==================================  ===============  ========  ===========

All eighteen lines hold at every instance in both modes. The least budget slack is
+21.4 ps, on ``$ring_outputs`` out-min at FF (P4); the other min lines keep +23.8 ps
(``sample_*``, P1) or more, and the max lines +59.7 ps (``gram_*``, P0) or more. The
shift mode's own core-chain lines keep +277.3 ps (in) and +249.1 ps (out).

Release 1.1's budgets did not all hold before. On R26's layouts (fresh clone of
d3711dd, the same budgets) two min lines overran at P4 at FF, ``gram_*`` by 2.6 ps and
``chan_credit`` by 0.9 ps, while every flat path across those pins passed; the top had
been laid out against the partition as it stood, whose hold arcs left it more room
than the budgets give, and the trunk's east half then reached its taps 14 ps before
the west half at FF (section 6.2). The top's stages now time the partition by its
budget views (section 5.4) and the trunk is balanced (section 6.1). R28, the first
fresh-clone run so built, held every line (worst +10.2 ps), and so did R29 (+20.1 ps)
and R30 (+2.4 ps, with the memories at 5%); R32 gives the table above.

5.4 The top closed against the budgets
--------------------------------------

Up to R27 the top's stages timed the partition by its own views, the timing of the
routed partition as it stands. Its repair then saw the real partition's slack on every
boundary path and spent nothing on a path that only the budget would fail: it left
boundary paths on slower cells and longer buffer chains where the flat slack was
large. R27 (the top laid out again with the balanced trunk) moved the station inputs'
leg at P7 by 103 ps against R26 and failed three lines with sign-off's extraction
(station inputs -22.6 ps at P7, ``chan_credit`` -14.5 ps and ``gram_*`` -13.2 ps min),
while every flat path passed.

From commit 62be7f8 on, the top's stages after placement (clock tree, global and
detailed routing, ECO, final report) time the partition by its budget views instead:
copies of its slow and fast views in which the arcs of every port under a ``core_clk``
budget line hold what the line leaves the partition, written by
scripts/budget_views.tcl from the budgets of section 5.2 and the partition's reference
register at SS and FF:

==================  ===========================================================
Arc                 Value
==================  ===========================================================
input setup, SS     T - u(setup) - D - Li(late)
output late, SS     (Li(late) + T - u(setup) - D) / 1.05
input hold, FF      Li(early) + D - u(hold) + 10 ps
output early, FF    (Li(early) - D + u(hold) - 10 ps) / 0.95
==================  ===========================================================

D is the line's budget, T the period, u the partition's uncertainty and Li the clock
arrival at the reference register counted from the partition's clock pin (140.9 ps
late at SS and 74.2 ps early at FF on R26's partition). These are the arcs of a
partition that uses its budgets in full, as its own sign-off counts them. The clock to
output is divided by the top's derate, which the top applies to the partition's arcs
again. The 10 ps keep each min budget in hand for the difference between the router's
extraction, which the stages time, and sign-off's. The ring's lines keep the
partition's own arcs: they budget the chip's ring through the top's ports, and between
two partitions an output and an input budget of the ring in series exceed its 10 ns
period, while the real hops keep over 5 ns. Sign-off, the flat checks and the hand-off
still use the partition's own views.

A first form (commit 62be7f8, laid out in R28) took the clock's spread at the
partition pin off the input arcs (52.0 ps at SS, 35.4 ps at FF), because make
flat-budgets counts an input from the reference register's late clock at SS while the
top's timer checks the pin against the early clock. Every budget line then held in R28
with sign-off's extraction (worst +10.2 ps), but the top's sign-off missed setup by
0.96 ps on ``inv_data[0]`` of P0, where the view gave 44.3 ps of setup and the real
partition has 50.5 ps: a partition within its budget can ask the top for that spread
more than the flat budget check counts. Commit 19ab6f4 gives the form above.

On a trial layout of the top built with the form above (R26's partition, router's
extraction), make flat-budgets held all 36 lines, worst +27.8 ps, flat timing passed
(+3.2 and +8.5 ps), and with the partition's own views the path to ``inv_data[0]`` of P0
had +54.8 ps; the same top laid out against the partition's own views failed three
budget lines (R27). That trial was not signed off. The release run R29, with that form
and the trunk's hub 10 um west (section 6.1), ended SIGNOFF PASS at the top with setup
+32.25 ps at SS and hold +8.03 ps at FF, the worst path a ``cu_in_data`` input of the
top (runs/precoder_timing.txt); flat timing of both levels gave +11.1 ps setup and +8.0
ps hold, and the table of section 5.3.

6 Clock plan
============

``core_clk`` enters the west edge at the strip's middle. Two trees hang from the pin:
a trunk, placed by flow/precoder/clock.tcl, to each partition's ``core_clk`` pin at the
middle of its north edge, and the strip's own tree, which the tree builder makes for
the top's registers and clock gates. The strip's tree starts behind a delay line, so
that the north port registers see the same insertion as the partitions' sample
registers.

6.1 Trunk
---------

The trunk runs along the strip's lowest rows, right above the partitions' clock pins.
A root buffer beside the pin drives a leg east to a hub near the die's middle, and hubs
then split it in halves, at the middle between the partitions that each half serves,
down to one tap right above each partition's clock pin. Its buffers are BUFx16f, at
most 125 um apart, each on a fixed site, one row up for each level of hubs so that a
repeater and a hub never meet. The trunk's nets take M6 and M7 at the layers' width and
double spacing. Two other forms were laid out and extracted first (R14), and both were
slower:

==================================================  ==================================
Trunk                                               Extracted arrival at P7's pin, SS
==================================================  ==================================
BUFx16f every 125 um, 0.032 um at double spacing    501 ps
BUFx24 every 250 um, 0.16 um wide                   624 ps, jogs round the M7 vias
==================================================  ==================================

The tree builder makes the strip's tree from the pin, with the partitions' pins taken
off ``core_clk`` meanwhile, because it balances the branches behind the strip's eight
clock gates only on a tree that it builds from the clock's source. A first trial with
the builder working below the taps left those branches up to 420 ps apart (R14).

Routed freely, the trunk's two halves did not match (R26, section 6.2). The strip's
own wires fill M6 in the trunk's band about twice as densely over P0 to P3 as over P4
to P7 (14.8 against 7.9 mm of M6 wire between y = 136 and 150 um in each 125 um of x,
R26's DEF), and every trunk net took a detour of 15 to 45 um over its pins'
half-perimeter, the west half's partly on M4 and through more vias. At the same length
the west half's nets carried up to 27% more resistance (5,105 against 4,031 ohm on the
level-1 hub nets of a trial layout with the lengths matched), so matched lengths alone
left the west taps 16 ps later at FF. flow/precoder/clock.tcl therefore gives each net
of the tree the layer range M6 to M7 and a greatest length of 1.15 times its pins'
half-perimeter, through the layout tool's own net routing setting (tools/precoder_hooks.tcl),
which also routes those nets ahead of the signal nets; and it stands the middle hub
west of the taps' midpoint, which shortens the west half by that much and lengthens
the east half. The strip's delay line runs straight in the strip's middle (0.3 to 3.7
um over its half-perimeter) and keeps its free route. With the hub 20 um west, which
gives the east half's first leg a second repeater, sign-off's extraction of the first
layout so built (R27) put the port registers within 425.7 to 444.0 ps at FF (R26:
431.3 to 457.6 ps). The next such layout (R28), with the top laid out against the
budget views of section 5.4, showed that 20 um overshoots at SS: there the sample
registers of P0 to P3 came 15 to 20 ps before those of P4 to P7 (617.6 to 622.1
against 634.0 to 637.9 ps mean), and 64 port registers fell below 620 ps. The hub now
stands 10 um west. On trial layout T5, built so, the port registers of both levels lie
within 628.9 to 647.3 ps at SS, 502.3 to 515.7 ps at TT and 425.2 to 443.1 ps at FF
with sign-off's extraction; with the router's extraction, one corner a session, the
33 port registers of each partition come at 604.6 to 616.5 ps mean at SS, P0 and P1
the earliest, and at 413.4 to 421.3 ps at FF, P2 and P3 the latest.

Release 1.2's spare clusters (section 10) showed that this balance rested on how the
router happened to lay the trunk. With the same trunk cells, trial T7 placed 40
clusters and trial T10 one more, at the strip's east end; in T10 the global router,
routing the trunk among the strip's other nets, left 14 of its 14 nets over their
greatest lengths, by up to 63 um (``clock_trunk__hub_net`` 301.0 against 236.6 um in
T7, by the router's report of the global route), and the partitions' port registers came
11 to 37 ps later at FF than in T7 and the top's 15 ps earlier (router's extraction),
with setup missed by 74.8 ps at the sample outputs. The horizontal tracks of the
trunk's band, where the strip's wires reach the partitions' pins, were full: 23 nets
in gcells of 22 to 24 tracks (T11's congestion report). T11, which cut the band's M6
capacity by half for the global route, made the trunk longer still, since the cut
took the trunk's tracks too. The global route stage of the top
(flow/common/global_route.tcl) therefore routes the trunk's nets first and alone,
with every other net held back, and then the other nets around them in one
incremental round: on T10's tree 13 of the 14 nets kept their greatest lengths, at
their half-perimeter, against none routed together. So routed, the trunk is faster
than the one that the targets of section 6.2 were derived on: in trial T12 the
partitions' port registers came at 605.7 to 623.6 ps mean at SS and 414.5 to 423.5
ps at FF (sign-off's extraction), the west half the earlier, against the top's 646.6
and 430.8 ps, and 15 port registers of P3 under the SS bound of 620 ps in T13, which
had a second root buffer (620.0 to 638.4 ps; each buffer adds 14.5 ps at SS and 7.7 ps
at FF). The root therefore has three BUFx16f in series (``trunk_root_stages``), which
delay every tap alike. In R32, the release run of release 1.3, so built, the 465 port
registers of both levels lie within 625.7 to 662.3 ps at SS, 493.6 to 526.2 ps at TT
and 418.6 to 447.8 ps at FF (sign-off's extraction).

6.2 Insertion targets
---------------------

The farthest partition's pin is 937 um of trunk from the west pin, and the trunk
covers about 0.5 ps a micron at SS. With sign-off's extraction of the closing run
(R15) the partitions' clock pins see 503 ps at SS and 356 ps at FF, and the
partition's own tree adds about 147 ps at SS and 90 ps at FF to its sample registers.
The strip's tree alone reaches its registers after about 370 ps at SS, so its delay
line holds them back by four legs of trunk (about 270 ps). Because the line is made of
trunk buffers and trunk wire, it scales with the trunk from corner to corner, while a
chain of eleven small buffers held the strip back by twice as much at SS as at FF and
could not match both (R14). The targets at the port registers are the resulting mean
insertion with sign-off's extraction, rounded, and are given in the following table.

==========  ===================  ==================  =========================
Corner      Insertion at port    Tolerance at port   Sample output margin (ps)
            registers (ps)       registers (ps)
==========  ===================  ==================  =========================
SS          650                  +/- 30              457
TT          515                  +/- 25
FF          435                  +/- 20
==========  ===================  ==================  =========================

The targets were derived three times. From the global-route estimates they came to
610, 480 and 400 ps, and from the flow's own extraction of the routed top (R14) to
620, 490 and 415 ps. Sign-off's extraction reads the long clock wires about 30 ps
later than the flow's, so against it both sets missed; the table gives the third
derivation, which check-port-skew holds the layout to. The earlier plan of 450, 340
and 270 ps assumed 300 ps of trunk to P7, about 0.32 ps a micron, which no trunk on
M6 or M7 reached. The port budgets are unchanged, because they count from the mean
arrival.

The layouts of run R26 (fresh clone of d3711dd, partition laid out against the budgets
of section 5.2) miss the FF target: the mean is 443.5 ps, and 98 port registers, the
sample registers of P0 to P2 and most of P3, lie up to 457.6 ps, over 435 + 20 ps. SS
(647.0 ps) and TT (518.0 ps) hold. Read with sign-off's extraction, one corner a
session, the trunk's west half reaches its hub 6.8 ps and its taps about 14 ps later
than the east half at FF (``clock_trunk_0_hub`` 314.0 against ``clock_trunk_1_hub``
307.2 ps; taps 394.8 to 397.8 against 379.4 to 384.0 ps), and 7 and 15 ps later at SS,
although every tap is the same length of trunk from the middle hub. ``make
trunk-wires`` on R26's routed top shows why: the west half's nets are routed longer
than their east twins, 165.3 against 138.9 um from the level-1 repeater to the
quarter-span hub, 295.3 against 277.7 um from that hub, and 156.4 and 158.7 against
146.8 um from the last hubs to the taps, each for the same straight distance. In the
routed DEF the west half's nets climb in a staircase of short M6 pieces joined by M7
jogs (``clock_trunk_0_repeater_1_net`` wanders between y = 138.0 and 147.3 um), where
their east twins keep nearer one M6 track (``clock_trunk_1_repeater_1_net`` between
137.3 and 144.8 um). The cause, read later from the same DEF, is the strip's denser M6
wiring over P0 to P3 (section 6.1). Release 1.0's layouts (R19, rebuilt from 6281010)
show the same split, P0's sample registers at 452.5 ps against
P6's 438.2 ps at FF, inside the tolerance by 2.5 ps. In R26 the partition reaches its
sample registers 4.9 ps later at FF than release 1.0's partition, and the strip's port
registers come 15.8 ps later at FF with SS unchanged (420.0 to 435.8 ps mean).

The trunk of section 6.1, with its nets held to M6 and M7 and its middle hub moved
west, was first laid out in run R27 (the top laid out again on commit d6c6316 with
R26's partition). With sign-off's extraction every port register holds its target at
every corner: FF mean 434.4 ps, 425.7 to 444.0 ps, skew 18.3 ps; TT 508.8 ps, 499.3 to
521.4 ps; SS 637.7 ps, 623.0 to 655.8 ps (check-port-skew PASS). R28, with the hub 20
um west and the top against the budget views, missed at SS (64 registers under 620 ps,
lowest 616.2 ps). With the hub 10 um west, the release run R29 holds all three corners
with sign-off's extraction: SS mean 639.0 ps, 628.9 to 647.3 ps, skew 18.4 ps; TT 509.6
ps, 502.3 to 515.7 ps; FF 435.0 ps, 425.2 to 443.1 ps, skew 17.9 ps.

Inside the partition the six memories are taken off the tree while it is built, and
each then gets a buffer of its own beside the leaf buffer of its nearest register
(flow/antenna_partition/clock.tcl). The tree builder works with a skew bound of 30 ps
at the top and 20 ps in the partition, and clock wires estimated on M5.

``ring_clk`` (10 ns) gets a tree of the builder from the west pin and needs no
balance beyond its 4 ns budgets.

7 Scan and threshold voltages
=============================

Synthesis maps every flop to DFFHQNx1 to x3, and the floorplan stage replaces each by
the scan flop SDFHx1 to x3 of the same size, with SE on ``scan_en``. The four
reset-synchronizer flops of the top have an asynchronous clear and no scan twin.
After global placement and the first legalization the chains are stitched by the
legal locations: flops of one clock are shared out in horizontal bands of equal count
and threaded through 4 um columns, serpentine, from ``scan_in`` on the west edge to
``scan_out`` on the east edge. The scan input's setup is timed in the functional mode
too, with ``scan_en`` held low, so every hop is kept short rather than excepted. No
chain ends on the first stage of a synchronizer, which is found by the register name
of ``sync_2ff`` or by a driving flop of another clock. The chains are given in the
following table.

=====  ===========  =========  ==========================
Chain  Clock        Flops      Level
=====  ===========  =========  ==========================
0-3    core_clk     857 each   every partition
4      ring_clk     47         every partition
5      core_clk     7,007      top
6      ring_clk     47         top
=====  ===========  =========  ==========================

SLVT cells are held to 27% of the cells of each level, under the limit of 28%: after
the last repair the SLVT cells with the most setup slack move to LVT of the same size
until the share is met.

8 Results at placement
======================

The placement results are given in the following table (SS, 0.63 V, 100 C, 5% OCV,
27 ps uncertainty, ideal clocks, estimated wires).

=======================  ================  ================
Figure                   Partition         Top
=======================  ================  ================
synthesized cells        25,446            31,495
placed cells             26,730            43,134
SLVT share               25.5%             7.3%
utilization              47.3%             22% of the strip
worst setup slack        +35.5 ps          +41.0 ps
total negative slack     0                 0
=======================  ================  ================

The top's worst endpoints are the product stages of ``reduce_invert`` and
``symbol_scaler``. Every bus leg meets at placement with at least 128 ps, and every
north port register lies within 2.6 um of the north edge. The top's slack moves by
about 15 ps between runs on slightly different netlists. The top's synthesized netlist
of 31,495 cells is under the 32,000 of its limit, and repeaters and timing repair add
about 11,600 at placement.

These placement figures are those of R07 and R08, against views of the placed
partition under ideal clocks. The top is now placed against the routed partition's
views.

9 Results after routing
=======================

The routed results of R32, the release run of release 1.3, are given in the following
table (SS, 0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty, extracted wires), generated
by ``make doc-tables RUN=R32``. Hold is the worst over SS and FF with 8 ps uncertainty.
Utilization counts cells, spare cells among them, taps and memories (partition) or
partitions (top) over the core.

====================  ===============  =========
Figure                Partition (R32)  Top (R32)
====================  ===============  =========
cells                 29,110           50,748
SLVT share            12.4%            27.0%
utilization           52.8%            81.2%
worst setup slack     +16.6 ps         +43.6 ps
total negative slack  0                0
worst hold slack      +9.2 ps          +9.2 ps
router violations     0                0
====================  ===============  =========

The partition's sign-off timing in R32, on its own extraction, gives a setup slack of
+16.6 ps at SS, +51.7 ps at TT and +71.4 ps at FF, and a hold slack of
+27.2, +16.2 and +9.2 ps. The top's gives a setup slack of +43.6 ps at SS,
+167.7 ps at TT and +230.9 ps at FF, and a hold slack of +26.5, +16.1 and
+9.2 ps. The static drop is 0.33% in the partition against its share of
0.5%, and 1.53% at the top against its share of 2.5%. Power and static drop rest
on the memory's estimated 2.5 mW and are estimates, and so is every timing figure of a
path through a memory (README section 1.2). The closing runs of release 1.0, R15
(partition) and R17 (top), are in runs/r15_closing.rst and runs/r17_flat.rst.

10 Spare cells
==============

Each level carries clusters of spare cells, so that a change of function found after
the base layers are made can be made in metal only. A change then cuts the nets that it
replaces and wires spare inputs and outputs to the logic, and places no cell. The
clusters are placed by flow/common/spares.tcl after global placement, at both levels,
from the table and settings of this section.

10.1 Cluster
------------

Every cluster holds the cells of the following table, in one row, one site apart. All
are RVT, the threshold voltage of most of the design's cells, and none is SLVT, because
the top's SLVT share stood at 26.8% against the limit of 28% in release 1.1 (R29),
where the flow's 27% rule holds it. A spare's threshold voltage cannot be changed in
metal. The kit's library has no 2:1 multiplexer, so the AO22 stands in for one, with
the select on one AND input and its complement, from the cluster's INVx1, on the
other.

==============  ======================  =====  ==========  ===============================================
Kind            Cell                    Count  Area (um2)  Reason
==============  ======================  =====  ==========  ===============================================
``tie_gates``   TIELOx1_ASAP7_75t_R     1      0.044       holds every gate input of the cluster low
``inv_x1``      INVx1_ASAP7_75t_R       1      0.044       inverting a condition, a select's complement
``inv_x4``      INVx4_ASAP7_75t_R       1      0.087       driving a changed net of several loads
``buf_x2``      BUFx2_ASAP7_75t_R       1      0.073       a delay on a hold path, a short wire
``buf_x4``      BUFx4_ASAP7_75t_R       1      0.102       a long wire or a heavy load
``nand2``       NAND2x1_ASAP7_75t_R     1      0.087       gating a condition, with the inverter an AND
``nor2``        NOR2x1_ASAP7_75t_R      1      0.087       combining conditions, with the inverter an OR
``ao21``        AO21x1_ASAP7_75t_R      1      0.087       an enable or a set term added to a next state
``oa21``        OA21x2_ASAP7_75t_R      1      0.102       a clear or a qualifier added to a next state
``xor2``        XOR2x1_ASAP7_75t_R      1      0.175       a polarity, a parity or a compare bit
``mux2``        AO22x1_ASAP7_75t_R      1      0.131       selecting between two values of a field
``tie_flops``   TIELOx1_ASAP7_75t_R     1      0.044       holds the flops' D, SI and SE low
``flop_0``      SDFHx1_ASAP7_75t_R      1      0.365       a new state bit or a pipeline stage
``flop_1``      SDFHx1_ASAP7_75t_R      1      0.365       a second bit, for a field of two
cluster                                 14     1.79        7.34 um of one row
==============  ======================  =====  ==========  ===============================================

A cluster therefore allows a change of up to ten gates and two registers at one place.
The flops are scan flops, like every register of the design, so that a register added
by a change can join a chain.

10.2 Amount and placement
-------------------------

The amount is about 1% of each level's standard-cell area. Every logic cell must have a
cluster within 20 um at the partition and within 30 um at the top. Logic cells are the
synthesized gates and registers, the clock gates and the cones that repair rebuilds, and
no buffer that repair adds, tie, tap or fill cell. The script divides the bounding box
of the logic cells into tiles and places a cluster at the logic cell nearest each tile's
middle. It then places one at the mean place of the registers of each unit where a
change is most likely, and more at the logic cell farthest from every cluster until none
is farther than the reach less a guard, which is kept for the cells' moves after global
placement. The synthesized buffers, which repair removes later in the placement stage,
count at the partition and not at the top. At the top global placement left two of them
at the die's east edge, where no logic stays, and in trial T8, which counted them, a
fill cluster went there, with its flops on a leaf 311 um away. At the partition they
count because its layout was closed so: in trial T9, which left them out there too, one
cluster moved by a row, and the tree builder built the partition's clock tree a level
deeper, about 30 ps later at SS, beyond what the top's port insertion allows. In trial T7,
which left out every tile of under 20 logic cells, a register at the strip's east end
was 48 um from every cluster. Each cluster takes the free stretch of a row nearest its
point and is fixed there. The settings are given in the following table, with the
figures of R29 that they were derived from.

=========================  =====================  =======================================
Setting                    Partition              Top
=========================  =====================  =======================================
standard-cell area (R29)   4,111.1 um2            6,595.2 um2
logic cells (R29)          26,377, 101 x 120 um   31,507, 674 x 32 um in the strip
tile                       25 x 24 um             35 x 16 um, two rows along the strip
tiles that take a cluster  every tile with logic  tiles with 20 logic cells or more
reach, guard               20 um, 2 um            30 um, 6 um
anchor units               ``u_ring_node``        ``u_control_registers``, ``u_ring_node``
synthesized buffers        count as logic         left out (``spare_skip_masters``)
kept off                                          rows up to 139.0 um (clock trunk),
                                                  the north port bands
=========================  =====================  =======================================

The ring node and the control registers are anchored because a late change most often
touches the register map and its access control, and the control registers of the top
stand at its west end, away from the middle of any tile. The trunk's rows are kept free
so that no trunk buffer moves off its site (section 6.1), and the port bands so that
every north port register stays under its pins (section 3.2). Along the top the
clusters also cover the north ports, since the tiles' upper row lies under them.

10.3 Ties, clock and scan
-------------------------

Every spare input is on a tie cell of its own cluster, and every spare output drives a
net of its own that has no load (``spare_cNN_KIND_y``), so that the router gives each
pin an access point and a change only adds wires to those nets and cuts the tie. The
tie nets (``spare_cNN_tie_gates_lo`` and ``spare_cNN_tie_flops_lo``) hold nothing but
their cluster's cells.

The flops' CLK pins are off the clock while the tree is built, so that the tree is that
of the level's own registers: in a trial layout (T6) whose spare flops were sinks of the
top's strip tree, the sinks out to the strip's east end made every port register about
30 ps later at SS and failed the port insertion target. After the tree, each spare
flop's CLK goes to the leaf net of the nearest register that ``core_clk`` reaches
through buffers and inverters alone, outside every clock gate, and the flop is then
set dont_touch. Its insertion delay is that of its neighbour register, plus the wire
from the leaf. A change that uses one therefore wires only D, QN and, if needed, SE
and SI. The flops cost clock load and clock power while unused: 44 at the partition and
82 at the top. A flop of another clock (``ring_clk``) or behind a clock gate needs its
CLK cut from its leaf and wired to a leaf of that clock, which changes both leaves'
load. A spare that becomes a port register must then be checked
against the port insertion targets of section 6.2.

The spare flops are off the scan chains, with SE and SI tied low. A change that uses
one as a functional register either leaves it off the chains, which lowers scan
coverage by that register and must be written down, or threads it into the chain of
its clock between two neighbours. ASAP7's scan flop has only QN, so threading it
changes that chain's length and inversion count, which check-scan then must be given.

10.4 Later stages
-----------------

The spares are placed after global placement and before the first legalization, on
legal sites, with the placement status FIRM, and named ``spare_cNN_KIND``, so that a
query by name finds every one. The gates, the tie cells and the tie nets are set
dont_touch at once. The flops are set dont_touch once they hang on their leaves, after
the clock tree is built. Scan stitching skips
them, and so does the partition's choice of a register leaf for each memory clock.
Repair, hold fixing, resizing, the threshold-voltage rule, the timing ECO stage and
fill leave dont_touch cells and fixed cells as they are, and check-spares (doc/checks.rst)
reads each routed layout to show that none was moved, resized, removed or buffered.
