.. ============================================================================
.. runs.rst: table of the runs that decided something
.. ============================================================================

========================
Sandstone-PRC: run table
========================

1 Runs
======

Each run that decided something is listed in the following table, with the commit
that it ran on. Timing is at SS (0.63 V, 100 C) with 5% OCV and 27 ps setup
uncertainty. Placed figures use ideal clocks and estimated wires. A dash means that the
stage did not produce the figure. Area is the standard-cell area without memories and
partitions. Hold is the worst over SS and FF. Routed figures are on extracted
wires, and "c702471+" marks a run on the flow and constraints that followed that
commit.

=====  ========  ===================  ============  ========  ==========  ====  ========  =====  ==========
Run    Commit    Level                Stage         WNS (ps)  TNS (ps)    Hold  Overflow  DRC    Area (um2)
=====  ========  ===================  ============  ========  ==========  ====  ========  =====  ==========
R01    6bd300c   antenna_partition    synthesis     0         0           -     -         -      3,314
R02    645bbbd   precoder             bench         -         -           -     -         -      -
R03    94a7df1   precoder             synthesis     +5        -           -     -         -      -
R04    9ccb437   antenna_partition    placement     +42.0     0           -     -         -      3,886
R05    9ccb437   precoder             placement     -69.4     -1,243.2    -     -         -      6,772
R06    94a7df1   precoder             mutants       -         -           -     -         -      -
R07    c702471   antenna_partition    placement     +35.5     0           -     -         -      3,888
R08    c702471   precoder             placement     +41.0     0           -     -         -      6,116
R09    c702471+  antenna_partition    clock tree    +20.0     0           +6.4  -         -      3,986
R09    c702471+  antenna_partition    routed        +12.7     0           +4.7  0         0      4,050
R09    c702471+  antenna_partition    sign-off      +23.6     0           +6.1  -         0      4,050
R10    c702471+  precoder             global route  +29.1     0           +9.1  0         -      6,939
R10    c702471+  precoder             routed        +9.6      0           +4.5  0         0      6,955
R10    c702471+  precoder             sign-off      +28.2     0           +6.2  -         0      6,955
=====  ========  ===================  ============  ========  ==========  ====  ========  =====  ==========

2 Records
=========

The record of each run is in its own file:

- R01: r01_partition_synthesis.rst, the first count of the partition and the LANES
  decision.
- R02: r02_first_bench.rst, the first run of the top-level testbench on the RTL.
- R03: r03_top_synthesis.rst, top-level synthesis timing and its misread -241 ps.
- R04 and R05: r04_first_placement.rst, both levels placed at full size.
- R06: r06_mutants.rst, the first mutant run.
- R07 and R08: r07_placement_closed.rst, both levels placed after the timing fixes.
- R09: r09_first_routed.rst, the partition routed to GDS and run through sign-off.
- R10: r10_top_routed.rst, the top routed to GDS against the routed partition.
