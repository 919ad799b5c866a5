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

=====  ========  ===================  ============  ========  ==========  =====  ========  =====  ==========
Run    Commit    Level                Stage         WNS (ps)  TNS (ps)    Hold   Overflow  DRC    Area (um2)
=====  ========  ===================  ============  ========  ==========  =====  ========  =====  ==========
R01    6bd300c   antenna_partition    synthesis     0         0           -      -         -      3,314
R02    645bbbd   precoder             bench         -         -           -      -         -      -
R03    94a7df1   precoder             synthesis     +5        -           -      -         -      -
R04    9ccb437   antenna_partition    placement     +42.0     0           -      -         -      3,886
R05    9ccb437   precoder             placement     -69.4     -1,243.2    -      -         -      6,772
R06    94a7df1   precoder             mutants       -         -           -      -         -      -
R07    c702471   antenna_partition    placement     +35.5     0           -      -         -      3,888
R08    c702471   precoder             placement     +41.0     0           -      -         -      6,116
R09    c702471+  antenna_partition    clock tree    +20.0     0           +6.4   -         -      3,986
R09    c702471+  antenna_partition    routed        +12.7     0           +4.7   0         0      4,050
R09    c702471+  antenna_partition    sign-off      +23.6     0           +6.1   -         0      4,050
R10    c702471+  precoder             global route  +29.1     0           +9.1   0         -      6,939
R10    c702471+  precoder             routed        +9.6      0           +4.5   0         0      6,955
R10    c702471+  precoder             sign-off      +28.2     0           +6.2   -         0      6,955
R11    e74fe48   antenna_partition    routed        +21.3     0           -      0         0      4,031
R11    e74fe48   antenna_partition    sign-off      +26.2     0           +6.4   -         0      4,031
R12    e74fe48+  precoder             global route  -54.8     -1,241.1    -      1,336     2,294  7,020
R12    e74fe48+  precoder             global route  -         -           -      4 gcells  -      -
R12    96568a5   precoder             global route  -22.0     -770.1      -      0         -      6,841
R12    96568a5   precoder             routed        +0.6      0           -      0         0      6,842
R12    96568a5   precoder             sign-off      +3.3      0           +4.9   -         -      6,842
R12    e5627d4   precoder             routed        +0.8      0           -      0         0      6,596
R12    e5627d4   precoder             sign-off      +5.3      0           +9.1   -         -      6,596
R13    5ea2ba4   antenna_partition    routed        +22.0     0           -      0         0      4,012
R13    5ea2ba4   antenna_partition    sign-off      +31.5     0           +4.5   -         0      4,012
R13    4db6cde   precoder             global route  +27.8     0           -      0         -      7,457
R13    4db6cde   precoder             routed        +1.1      0           +9.6   0         0      7,458
R13    4db6cde   precoder             sign-off      stopped   -           -      -         -      7,458
R13    06ee5f3   precoder             global route  +9.0      0           -      0         -      6,976
R13    06ee5f3   precoder             routed        +6.4      0           +5.6   0         0      6,977
R13    06ee5f3   precoder             sign-off      +29.3     0           +6.2   -         0      6,977
R14    6fcefdd+  precoder             routed        -1.6      -3.0        +1.3   0         0      7,360
R14    c75878d   precoder             routed        +2.7      0           +7.5   0         0      6,387
R15    531ecd8   antenna_partition    routed        +10.0     0           +9.4   0         0      4,024
R15    531ecd8   antenna_partition    sign-off      +15.9     0           +9.2   -         0      4,024
R15    531ecd8   precoder             routed        +2.7      0           +7.5   0         0      6,387
R15    531ecd8   precoder             sign-off      +5.8      0           +7.3   -         0      6,387
R16    4ca4d89   antenna_partition    sign-off      +15.9     0           +9.2   -         0      4,024
R16    4ca4d89   precoder             sign-off      +5.8      0           +7.3   -         0      6,387
R17    2367aab+  precoder             routed        +17.3     0           +7.5   0         0      6,387
R17    2367aab+  precoder             sign-off      +19.7     0           +7.3   -         0      6,387
R18    53f3874   antenna_partition    sign-off      +15.9     0           +9.2   -         0      4,024
R19    6281010   antenna_partition    sign-off      +15.9     0           +9.2   -         0      4,024
R19    6281010   precoder             sign-off      +19.7     0           +7.3   -         0      6,387
R19    6281010   antenna_partition    release       +15.9     0           +9.2   -         0      4,024
R19    6281010   precoder             release       +19.7     0           +7.3   -         0      6,387
R20    534dd45   antenna_partition    sign-off      +15.9     0           +9.2   -         0      4,024
R21    34605f4+  antenna_partition    routed        -1.7      -           -4.4   0         0      -
R22    34605f4+  antenna_partition    routed        +0.6      0           -      0         0      -
R23    34605f4+  antenna_partition    routed        +0.8      0           -      0         0      4,111
R24    715a818   antenna_partition    routed        +0.8      0           -      0         0      4,111
R25    b7cf7bb   antenna_partition    sign-off      +11.8     0           +9.7   -         0      4,111
R26    d3711dd   antenna_partition    sign-off      +11.8     0           +9.7   -         0      4,111
R26    d3711dd   precoder             routed        +43.3     0           -      0         0      6,409
R26    d3711dd   precoder             sign-off      +42.5     0           +8.0   -         0      6,409
R27    d6c6316+  precoder             sign-off      +13.8     0           +2.3   -         0      6,401
R28    635f073   antenna_partition    sign-off      +11.8     0           +9.7   -         0      4,111
R28    0d354bb   precoder             sign-off      -1.0      -1.0        +8.0   -         0      6,477
T5     f82975d   precoder             sign-off      +32.3     0           +8.0   -         -      6,595
R29    db9458a   antenna_partition    sign-off      +11.8     0           +9.7   -         0      4,111
R29    db9458a   precoder             sign-off      +32.3     0           +8.0   -         0      6,595
T6     7329058+  antenna_partition    sign-off      +17.1     0           +10.1  -         0      4,129
T7     9c04875   antenna_partition    sign-off      +16.6     0           +9.2   -         -      4,135
T7     9c04875   precoder             routed        +0.8      0           -      -         -      -
T9     9c04875+  precoder             routed        -54.0     -11,895.1   -      -         -      -
T10    9c04875+  precoder             routed        -74.8     -18,725.5   -      -         -      -
T11    9c04875+  precoder             routed        -99.7     -21,674.4   -      -         -      -
T12    9c04875+  precoder             routed        +16.2     0           -      -         -      -
T13    9c04875+  precoder             sign-off      +36.5     0           +7.6   -         -      6,702
T14    c73a391   precoder             sign-off      +37.2     0           +3.6   -         -      6,653
R30    c73a391   antenna_partition    release       +16.6     0           +9.2   -         0      4,135
R30    c73a391   precoder             release       +37.2     0           +3.6   -         0      6,653
R31    df2ad2b   antenna_partition    release       +16.6     0           +9.2   -         0      4,135
R31    df2ad2b   precoder             routed        -13.5     -1,680.5    -42.8  0         0      7,034
R31    df2ad2b   precoder             sign-off      +43.6     0           +9.2   -         0      7,034
R32    b1a28fa   antenna_partition    release       +16.6     0           +9.2   -         0      4,135
R32    b1a28fa   precoder             release       +43.6     0           +9.2   -         0      7,034
=====  ========  ===================  ============  ========  ==========  =====  ========  =====  ==========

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
- R11: r11_partition_rebuilt.rst, the partition rebuilt from committed files with
  port buffers, and signed off.
- R12: r12_top_grid_band.rst, the top's power grid, south band, port buffers and
  slew margin; sign-off's slack, electrical and ir checks run alone.
- R13: r13_rtl_freeze.rst, both levels at the outline of RTL freeze (partition at
  53%), whole sign-off of both.
- R14: r14_clock_trunk.rst, the designed clock trunk and its forms, the fenced south
  band, the cause of the top's hold padding and the ECO stage.
- R15 and R16: r15_closing.rst, ``make signoff`` on a fresh clone with build/ empty,
  before and after the top's figures were recorded, and the own checks on its layouts.
- R17: r17_flat.rst, flat timing across both levels closed: the flat check's port
  reference and the top's ECO setup margin, with the top's whole sign-off run;
  r17_tests.rst, the testbench runs for the listed mutant survivors.
- R18: ``make signoff`` on a fresh clone of 53f3874 with build/ empty. The partition
  ended SIGNOFF PASS (29 checks; setup +15.9 ps at SS, hold +9.2 ps at FF, 42.9 mW,
  equal to R16). The machine was replaced while the top's sign-off ran, so the run
  ended there: no top verdict, own checks or release runs, and no reports kept.
- R19: r19_release.rst, the release run of release 1.0: ``make signoff`` on a fresh
  clone of 6281010 with build/ empty, ``signoff run --release`` on each level, the
  hand-off views, the bus plan and the measured port budgets.
- R20 to R25: r20_budgets.rst, the partition's port budgets derived again from the
  legs measured at all eight instances, the rounds of layouts against them, and the
  two fresh-clone runs (R24, R25) before R26. R25 ended when its machine restarted
  during the top's sign-off.
- R26: r26_signoff.rst, ``make signoff`` on a fresh clone of d3711dd with build/ empty:
  both levels SIGNOFF PASS and every equivalence proof passed, but check-port-skew and
  flat-budgets failed, so it is no release run. The sample ports before and after the
  reference credit, the boundary paths of both levels before and after the new
  budgets, and the hand-off readback are in it.
- R27: r27_trunk.rst, the balanced clock trunk laid out at the top with R26's
  partition and signed off (port skew held, three budget lines failed), the trunk
  trials before it, and trial layouts of the top against the partition's budget views.
- R28: r28_signoff.rst, ``make signoff`` on a fresh clone of 635f073 (the top's part
  after 0d354bb, which mended a make rule): the balanced trunk and the top against the
  partition's first budget views. Every budget line held; the partition signed off;
  the top's sign-off missed setup by 0.96 ps on one input of P0.
- T5 and R29: r29_release.rst. T5 is a trial layout of the top with the trunk's
  middle hub 10 um west, in a copy of the working build, signed off in part (no DRC,
  hence the dash) with ``--record``. R29 is the release run of release 1.1: ``make
  signoff SIGNOFF_FLAGS=--release`` on a fresh clone of db9458a with build/ empty,
  both levels SIGNOFF PASS under the release bars, every own check passing, the
  hand-off views read back.
- T6 to T14 and R30: r30_release.rst. T6 to T14 are trial layouts with spare cells
  in copies of the working build: T6's partition signed off whole, T7's partition
  and the tops of T13 and T14 in part with ``--record`` (no DRC, hence the dashes);
  "routed" rows give the flow's own extraction. R30 is the release run of release 1.2: ``make signoff
  SIGNOFF_FLAGS=--release`` on a fresh clone of c73a391 with build/ empty, both levels
  SIGNOFF PASS under the release bars with their spare clusters, every own check
  passing, the hand-off views read back.
- R31: r31_relayout.rst, both levels laid out anew from the mended RTL on a fresh clone
  of df2ad2b with build/ empty. The partition came out as in R30 and signed off under
  the release bars (its sign-off ran at 6274588, which changes only the testbench).
  The top was signed off with ``--record`` (SIGNOFF PASS, 29 checks); its "routed"
  row gives the flow's own extraction.
- R32: r32_release.rst, the release run of release 1.3: ``make signoff
  SIGNOFF_FLAGS=--release`` on a fresh clone of b1a28fa with build/ empty, both levels
  SIGNOFF PASS under the release bars, every own check passing, the hand-off views read
  back.
