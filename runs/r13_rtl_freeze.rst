.. ============================================================================
.. r13_rtl_freeze.rst: both levels at the outline of RTL freeze
.. ============================================================================

=============================================
R13: both levels at the outline of RTL freeze
=============================================

The partition stood at 48.2% after routing (R11) against the specification's 53%.
Its outline had been sized for 24% cell growth from the scan netlist to routing;
measured growth was 3.7% (R11). The outline was sized again from the routed figures
for a routed 52%, and both levels were rebuilt by make and run whole through
sign-off, the partition first.

1 Partition
===========

Three memories of 42.0 um with gaps of 3.69 um set the core height, 133.38 um (494
rows); the core is 119.34 um wide, and the die 120.42 x 134.46 um (16,192 um2). A
first try at 118.854 um wide routed at 52.7%, with the floorplan check's allowance
for growth (then still 24%) reading 57.8%; the allowance is now the measured growth
with a margin (5%), and the outline keeps 1% in hand.

==============  ===========  =========  ========  ========
Stage           WNS (ps)     TNS (ps)   Cells     Util.
==============  ===========  =========  ========  ========
placement       +37.0        0          26,701    51.2%
clock tree      +24.4        0          27,524
global route    +22.3        0          28,006
routed          +22.0        0          28,006    52.0%
==============  ===========  =========  ========  ========

The whole sign-off run ended::

    SIGNOFF PASS antenna_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +31.5 ps at SS, hold +4.5 ps at FF (scan_in[3] into the update writer), static
drop 0.34% on VDD and 0.35% on VSS (share 0.5%), 42.97 mW at the workload, port
registers within 4.3 ps of their mean at every corner.

2 Top
=====

With the narrower partitions the die is 998.676 x 169.83 um (169,605 um2, 5.88:1),
and the channels stay 4.428 um. The first routed top at this outline passed
sign-off's slack check but read 54 scan-enable loads at up to 334 ps against the
slew limit of 320 (slack and electrical checks run alone)::

    fail slew/func/SS: 54 pins over; worst u_symbol_scaler.stage_carry[2][23]$_DFF_P_/SE 0.3343 ns (at most 0.32)

The net was driven by rebuffer267, a BUFx2 that setup repair had put on the scan
enable tree, with 31 loads and 43 fF. Under the functional SDC's case analysis the
flow's timer gave the net no slew (rebuffer267/Y 0 ps, the loads 50 to 59 ps), so no
repair saw it.

A first cure held the scan enable tree from repair once repair_design had built it
(601 nets). The whole top sign-off of that layout then failed electrical with worse
misses, and was stopped after its electrical, slack, ir and routing checks had
passed or failed::

    fail slew/func/SS: 44 pins over; worst u_reduce_invert.u_energy_gate.u_icg/SE 0.9378 ns (at most 0.32), max_length11937/A 0.6571 ns (at most 0.32)

The held tree could not follow the clock tree's and repair's moves. An own timing run
of that layout with scan_en's case analysis lifted showed the same misses (923 ps at
the clock gate), so the flow's timer, not the extraction, had hidden them. The cure
that stands lifts the case analysis around each design repair, routed repair
included; the same own run then shows no slew or load miss on the rebuilt top.

==============  ===========  =========  ========
Stage           WNS (ps)     TNS (ps)   Cells
==============  ===========  =========  ========
placement       +26.4        0          41,942
clock tree      +32.8        0          43,198
global route    +9.0         0          53,677
routed          +6.4         0          53,689
==============  ===========  =========  ========

Hold repair adds about 5,000 buffers at the tree and global-route steps, nearly all
on the north port inputs: the flow times SS and FF in one session, and there the mean
clock arrival that the port budgets count from reads about 43 ps earlier at FF than
in a session with FF alone (424.5 against 467.6 ps at chan_data[27]'s register,
measured on the R12 top), so the flow pads those inputs for hold by that much more
than sign-off asks. This is listed as a weakness; it costs area, not timing.

3 Top sign-off
==============

The whole sign-off run of the top, after the partition's, ended::

    SIGNOFF PASS precoder: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +29.3 ps at SS and hold +6.2 ps at FF, static drop 1.52% on VDD and 1.20% on
VSS (worst at a partition's middle, where sign-off takes its power), 359.8 mW at the
workload, 30,825 logic cells against the 48,000 allowed, 234,297 cells over both
levels, and its check of levels reading the partition's PASS on the same GDS.

4 Own checks
============

Scan shift, four-state reset, SLVT share, flat timing (setup +28.4 ps at SS, hold
+6.2 ps at FF) and outline (52.0%, 5.88:1) pass. The port skew check fails: 674.2 ps
mean insertion at SS against 450 +/- 30, with 65.1 ps of spread (doc/checks.rst).

5 Weaknesses seen
=================

- The south band is not fenced: the placer put 479 symbol scaler cells, 23 of
  reduce_invert's, 784 hold buffers and about 70 clock buffers into its rows, so
  some strip nets cross the partitions on M7 to reach them. Timing and sign-off pass,
  but the band should hold the sample ports' buffers alone.
- The flow's hold padding on the north port inputs, listed above.
