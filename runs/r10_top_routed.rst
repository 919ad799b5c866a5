.. ============================================================================
.. r10_top_routed.rst: the top routed to GDS against the routed partition
.. ============================================================================

========================================================
R10: the top routed to GDS against the routed partition
========================================================

The top was synthesized and placed again against the views of the routed partition
(R09), then taken through clock tree synthesis, global and detailed routing, fill,
extraction and the GDS merge, with the partition's GDS placed eight times. The
partition's views were written one corner a session from constraints without a
driver on the clock ports. The top's tree balances each partition's clock pin
against the partition's own insertion delay, which the views give.

1 Global routing overflow
=========================

The first global route of the placed top failed with overflow in the bus strip::

    [WARNING GRT-9012] 6% of the die asks for more than detailed routing can fill, up to 171% near (434.3, 139.1) um.
    [WARNING GRT-1285] 2910 nets must cross the edge of the area from (161.9, 0.0) to (354.0, 174.2) um,
        but at these settings the router counts 2638 tracks across it, so the route can't finish.

Almost all of the overflow was horizontal, inside the strip, in two places: the
symbol scaler's region (x = 150 to 200 um) and the west edge of reduce_invert's
region (x = 434 um). The partitions block M1 to M6, so the strip's 30 um carry every
horizontal wire of the top, and the two units, each held in a sixth of the strip or
less, needed more tracks there than the strip has. Taking the router's layer
adjustment from 0.25 to 0 was not enough. Each idea was then judged by a global
route of the placed top, as given in the following table.

=============================================  ==================  ===============
Placement                                      Tracks over 115%    Short edges
=============================================  ==================  ===============
as R08                                         24,143              3,038
routability-driven                             21,090              2,517
scaler and reduce_invert regions widened       21,564              2,885
both of the above                              7,614               699
routability-driven, no region for the two      none                none
=============================================  ==================  ===============

The scaler and reduce_invert therefore lost their regions, and the top is placed
routability-driven. The port logic, the bus stations and the registers that launch
the long legs keep theirs. A reduce_invert region of 0.40 to 0.60 of the width was
tried once more: it routed globally at +9.1 ps but left 3,805 violations after
detailed routing, most of them where the region met the east stations and P4's pins.

2 Timing after routing
======================

Without the region, the first detailed route was clean but missed setup by 54.9 ps
at SS after extraction, 26 ps worse than the global route's estimate. The worst
paths ran from reduce_invert's energy registers to its root input, across the
spread unit::

    u_reduce_invert.root_input[18]/D    1384.86  1439.75  -54.89 (VIOLATED)
    u_reduce_invert.root_input[24]/D    1386.40  1439.99  -53.58 (VIOLATED)

Repair now aims 25 ps past the target before routing, and the routed top is repaired
again on extracted wires, with new routes after each round::

    Routed: setup slack -27.437, total -128.155, hold slack 4.451
    Round 1 kept: setup slack 9.608, total 0.000, hold slack 4.451

A hold repair on the port nets that join a partition pin was also allowed, because
those nets had been held from every change for setup. They took hold buffers at the
sample ports and at the chains into P0, which missed hold by up to 22.9 ps.

3 Results
=========

The figures at each stage are given in the following table. They are at SS with 5%
OCV and 27 ps setup uncertainty, and hold is the worst over SS and FF. Area is the
standard-cell area of the top without partitions, fill and taps.

==============================  ===========  ===========  ===========  ===========
Figure                          placed       tree         global       final
==============================  ===========  ===========  ===========  ===========
cells                           40,987       40,636       48,865       48,996
setup WNS (ps)                  +66.4        +27.1        +29.1        +9.6
setup TNS (ps)                  0            0            0            0
hold WNS (ps)                   -            +5.4         +9.1         +4.5
overflow                        -            -            0            0
router violations               -            -            -            0
cell area (um2)                 5,935        5,926        6,939        6,955
SLVT share                      17.2%        20.1%        27.0%        27.0%
==============================  ===========  ===========  ===========  ===========

Global routing and its repair added about 8,200 buffers, most of them on wires that
the router led round crowded places. The SLVT share is held at 27% by the flow.

4 Sign-off
==========

The first sign-off run on the routed top failed LVS, because the merged GDS held an
empty ``antenna_partition`` cell::

    fail gds/cells: 1 cells differ between the GDS and the database: antenna_partition is not drawn as in its library

The merge put cell layouts in place of LEF abstracts by name, and the partition,
whose GDS holds its own copies of the standard cells, was left as its empty
abstract. A hardened block's GDS is now read over the merged layout by cell name,
and the merge stops on any master that stays empty. The run was stopped and started
again on the new GDS.

The second run passed timing at every corner and mode, with the clock, exception,
routing, DRC, LVS, grid, power and gate-level checks. Its setup slack is +28.2 ps at
SS, +160.9 ps at TT and +221.2 ps at FF, and its hold slack +15.0, +10.9 and
+6.2 ps. DRC ran on 375 of the die's 1,872 windows and found no violation beyond the
rules that stock blocks break. Power is 362.1 mW with the partitions' own runs. It failed the following items,
which stand in signoff/pending:

- Slew at SS on 35 pins, worst 375 ps against 320, at the hold buffers on the sample
  nets. No row lies between a partition and the die's south edge, so those buffers
  stand far from the sample pins, and the flat timing of both levels pays for them
  on the sample paths as well.
- 176 ports meet logic with no buffer, because the nets that join a port to a
  partition pin keep the partition's own port buffer as their only driver.
- Static drop of 7.10% on VDD and 5.72% on VSS against the top's share of 2.5%,
  worst inside P0, which has not been analysed yet.
- The partition's own run had ended FAIL on gatesim, so the check of the levels
  fails too.
