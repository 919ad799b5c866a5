.. ============================================================================
.. r09_first_routed.rst: the partition routed to GDS and run through sign-off
.. ============================================================================

=========================================================
R09: the partition routed to GDS and run through sign-off
=========================================================

The partition was taken from its placed database (R07, +35.5 ps) through clock tree
synthesis, global and detailed routing, fill, extraction and the GDS merge, and the
sign-off command was run on the result. The clock tree was built with bounded skew
(20 ps) and clock wires estimated on M5. Repair after the tree kept setup at SS and
hold at FF in one session, with 6 ps of hold in hand for flat timing. Routing needed
no overflow repair and ended with no violations.

1 First route
=============

The first route met setup and hold, but the sign-off run failed the clock slew limit
at the typical corner on 50 register clock pins::

    fail slew/func/TT: 80.213 ps (at most 60), gen_lane[1].u_mac_lane.scaled_real[47]$_DFF_P_/CLK; 50 of 3475 pins over

The memories had been taken off the tree before it was built, as intended, and each
was then joined to the leaf net of its nearest register. A memory's clock pin loads a
leaf far more than a register, so the six leaves that took a memory had slow edges at
every register that they served (leaf 147 drives scaled_real[47]). The fix gives each
memory a BUFx4 of its own, driven by the net that feeds the nearest register's leaf
buffer, so that the memory is one buffer deep like the registers and no leaf carries
its pin. The routed database then had no clock pin over 60 ps at TT.

The same run found three faults outside the layout, which were fixed as follows:

- The coefficient return's bits 61 to 53 are unread, because no beat kind uses them.
  They are now listed as allowed unread inputs with that reason.
- The second hold exception between ``ring_clk`` and ``core_clk`` had no comment of
  its own, and now has one.
- The clock ports' driver was counted into every arc of the partition's timing
  views. The views are now written from constraints/antenna_partition/views.sdc,
  which leaves the clock ports undriven.

2 Results
=========

The figures at each stage are given in the following table. Flow figures are at SS
with 5% OCV and 27 ps setup uncertainty. Hold is the worst over SS and FF, with 8 ps
uncertainty. Area is the standard-cell area without memories, fill and taps.

==============================  ===========  ===========  ===========  ===========
Figure                          placed R07   tree         global       final
==============================  ===========  ===========  ===========  ===========
cells                           26,730       27,750       28,268       28,268
setup WNS (ps)                  +35.5        +20.0        +17.6        +12.7
setup TNS (ps)                  0            0            0            0
hold WNS (ps)                   -            +6.4         +7.4         +4.7
overflow                        -            -            0            0
router violations               -            -            -            0
cell area (um2)                 3,888        3,986        4,050        4,050
utilization                     47.3%        47.9%        48.3%        48.3%
==============================  ===========  ===========  ===========  ===========

The tree has 304 buffers on ``core_clk`` and 4 on ``ring_clk``, with 196.5 to 202.0 ps
of latency at SS by the tree builder's estimate. The worst setup endpoints of the
final route are the Gram products::

    u_update_writer.u_gram_partial.product_0[27]/D    1027.73  1014.99   12.75 (MET)
    u_update_writer.u_gram_partial.product_0[28]/D    1025.16  1011.40   13.76 (MET)

The sign-off figures of the first and the last run are given in the following
table.

==============================  ===========================  ===========================
Figure                          first route                  memories on own buffers
==============================  ===========================  ===========================
setup slack, SS (ps)            +25.2                        +23.6
setup slack, TT and FF (ps)     -                            +97.5, +113.4
hold slack, SS and TT (ps)      -                            +21.2, +11.6
hold slack, FF (ps)             +6.5                         +6.1
clock slew at TT, worst (ps)    80.2 (limit 60)              24.6
static drop                     -                            0.35% (share 0.5%)
power (mW)                      43.28                        43.28
wire length (um)                180,450                      181,650
checks failed for the layout    clocks, structure,           gatesim, not by the layout
                                exceptions
==============================  ===========================  ===========================

3 What failed or went unchecked
===============================

The last run ended SIGNOFF FAIL on one check. The synthesized and the routed netlist
both fail the testbench case update_restart from every start state, while the RTL
passes it::

    fail final/test=update_restart: fails from seed1, seed2, seed3, ones: BENCH FAIL,
        after: ERROR 52084.412 ns: report 2 word 0: expected e10301e2 got e1030198

The case had been regenerated in the working tree since the first run, which passed
it on the same netlist, and the equivalence checks hold. The case therefore most
likely reads state that no reset clears, which a netlist started from random values
shows and the RTL does not. It stands in signoff/pending. A middle run failed the
case write_wait on the RTL while the bench was being changed, and the last run
passed it.

The kit has no antenna rules and no LVS deck, so the antenna check does not apply and
LVS traces metal and vias only.

The last whole run then failed gate-level simulation of update_restart on both
netlists from every start state, while the RTL passed it. That run too had compiled
the bench while the case was being regenerated. Gate-level simulation alone, run again
on the same netlists with the committed bench, passed all 26 items; the whole run has
not been repeated. Every figure that involves a memory rests on its
typical-only model and is an estimate.
