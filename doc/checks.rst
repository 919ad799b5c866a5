.. ============================================================================
.. checks.rst: the project's own checks beside sign-off
.. ============================================================================

==================================
Sandstone-PRC precoder: own checks
==================================

1 Design
========

The sign-off command judges each level alone. Six checks of the project's own cover
what it leaves out: a scan shift through every chain, a four-state reset run, the SLVT
share, flat timing across both levels, the outline, and the clock insertion at the port
registers. Each is a make target that prints one verdict line with its figure and
exits non-zero on a miss. A check that cannot read its inputs, or whose tool stops
before its last report, fails. ``make -k checks`` runs all six, and the products go to
build/checks/.

Every check reads the newest saved stage of each level under build/flow/<level>/, in
the order 3_global, 3_place, 4_cts, 5_1_grt, 5_2_route and 6_final, and names the stage
in its verdict. The target ``check-export`` writes each level's netlist anew from that
database, with parasitics estimated from the placement, so that the clock trees of
the stages between placement and the final netlist are seen too. The partitions'
netlist is linked under the top's at every level of the hierarchy.

2 Checks
========

The checks are listed in the following table.

===================  ================================  ==================================  ===================
Target               Reads                             Passes when                         Limit from
===================  ================================  ==================================  ===================
``check-scan``       both netlists, kit cell models,   every chain's output is unknown     interface, section
                     memory and clock gate models      for exactly its traced length and   2.2
                                                       then repeats its input
``check-reset-x``    the RTL, then both netlists       no control output is unknown and    interface, section
                                                       every sample is 0 after a minimum   7.3
                                                       reset from an unknown start
``check-slvt``       both netlists                     SLVT cells are at most 28% of a     specification
                                                       level's cells
``check-flat``       both netlists and parasitics,     no negative setup slack at SS and   specification
                     both modes                        no negative hold slack at SS and
                                                       FF, in func and shift
``check-outline``    the partition's and the top's     partition utilization at most 53%,  specification
                     DEF                               channels at most 10 um, strip
                                                       within 10% of 6:1
``check-port-skew``  both netlists and parasitics,     every port register's insertion     floorplan, section
                     SS, TT and FF                     lies within the clock plan's        6
                                                       window at each corner
===================  ================================  ==================================  ===================

2.1 Scan shift
--------------

The chains are first traced through the netlists from ``scan_in[i]`` to
``scan_out[i]``, through buffers, inverters and the partition instances, counting
flops and inversions. ASAP7's SDFHx1 has only QN, so every flop inverts. The
simulator then runs the partition alone and the top with the eight partitions, from an
unknown state, with ``scan_en`` high and both clocks at 10 ns. Each chain takes its
own 31-bit LFSR stream for its length plus 256 shifts. The output must stay unknown for
exactly the traced length and then equal the input of that many shifts earlier,
inverted once for each inversion. The kit ships RVT cell models only, so the LVT and
SLVT cells get copies of the same models under their own names, and the kit's clock
gate is replaced by the project's model.

2.2 Four-state reset
--------------------

Both resets are held low from time 0 for their minimum length, 57.9 ns for
``core_rst_n`` (64 cycles of ``core_clk``) and 40 ns for ``ring_rst_n`` (4 cycles of
``ring_clk``). Every valid input is low and every data input unknown. From the release
of each reset, ``chan_ready``, ``cu_in_ready``, ``cu_out_valid`` and the eight
``sample<p>_valid`` are sampled at each falling edge of ``core_clk`` for 400 cycles,
and ``ring_out_valid`` at each falling edge of ``ring_clk`` for 40 cycles. Each must be
known, and every ``sample<p>_data`` must be 0. The ring clock starts 3.3 ns late,
because the two clocks are asynchronous.

2.3 Flat timing
---------------

The timer links the top's netlist with the partition's, reads the top's parasitics
and the partition's with ``-path`` for each of the eight instances, and applies the
top's constraints of each mode. Parasitics are taken, in order of preference, from a
whole sign-off run (build/signoff/<level>/parasitics/<corner>.spef), from the final
stage's own extraction, or from an estimate of the placement. Clocks are propagated
once both levels have a tree, and the port delays then count from the registers'
mean clock arrival, as in the flow. A driven net without parasitics, other than a tie
cell's or one without loads, fails the check. The report gives WNS, TNS and the number
of violating endpoints for setup at SS and hold at SS and FF, and the three worst paths
through a partition's pins for each.

2.4 Outline
-----------

The partition's utilization is the floorplan check's own figure, cells, taps and
memories over the core, without fillers. Before routing the figure expected after
routing is judged, and after it the placed one. Channels are the gaps between
neighbouring partitions in the top's DEF, and the aspect is the die's width over its
height.

2.5 Port skew
-------------

The port registers are those that take the north inputs and those that drive the north
outputs and the eight sample ports, 465 in all. The insertion of each is the mean of
its early and late clock arrival. The windows of the clock plan are given in the
following table.

======  =================  ===============
Corner  Insertion (ps)     Tolerance (ps)
======  =================  ===============
SS      450                +/- 30
TT      340                +/- 25
FF      270                +/- 20
======  =================  ===============

The check fails at once when either level's newest stage has no clock tree.

3 Failing cases
===============

Each check is seen to fail on the bad input of the following table. A test target
passes only when its check fails in the expected way, and ``make -k test-checks`` runs
all six.

========================  ====================================================  ==============================
Target                    Bad input                                             Expected failure
========================  ====================================================  ==============================
``test-check-scan``       tests/cases/scan_enable_open.sed: the first scan      a partition chain fails
                          flop's SE tied low
``test-check-reset-x``    tests/cases/reset_x_unreset.sed: ``cu_in_ready``      ``cu_in_ready`` unknown
                          kept through reset
``test-check-slvt``       tests/cases/slvt_heavy.sed: every RVT cell of the     share over 28%
                          partition made SLVT
``test-check-flat``       tests/cases/flat_late_capture.sdc: 400 ps of          negative setup WNS
                          setup uncertainty on ``core_clk``
``test-check-outline``    tests/cases/outline_wide_channel.sed: P7 moved to     channel P6 to P7 over 10 um
                          x = 1,000 um
``test-check-port-skew``  tests/cases/port_skew_late_clock.sdc: 1 ns of         port registers outside the
                          source latency on ``core_clk``                        window
========================  ====================================================  ==============================

4 Results
=========

The last results are given in the following table. Both levels were read at their
6_final stage, of run R13 (the partition at commit 5ea2ba4, the top at 06ee5f3), with
the parasitics of each level's whole sign-off run of the same layout. check-flat and
check-port-skew ran together in 63 s, the other four in 100 s, at four threads,
export of both levels included; the times of single checks were not taken apart.

===================  ======  ==================================================
Target               Result  Figure
===================  ======  ==================================================
``check-scan``       pass    partition chains 0 to 3 of 857 flops and chain 4
                             of 47. Top chains 0 to 3 of 6,856 and chain 4 of
                             376 through P0 to P7, chain 5 of 6,709 and chain 6
                             of 47
``check-reset-x``    pass    12 control outputs known and every sample 0 for
                             400 core and 40 ring cycles after a minimum reset,
                             on the RTL and on the netlists
``check-slvt``       pass    partition 20.7%, top 27.0%
``check-flat``       pass    setup WNS +28.4 ps (func, SS), hold WNS +21.9 ps
                             (SS) and +6.2 ps (FF), TNS 0. Shift mode setup
                             +178.7 ps, hold +6.2 ps (FF)
``check-outline``    pass    utilization 52.0% routed, channels 4.43 um,
                             strip 998.68 by 169.83 um, aspect 5.88:1
``check-port-skew``  fail    insertion 674.2 ps mean at SS (644.4 to 709.5),
                             525.3 ps at TT, 440.5 ps at FF, so all 465 port
                             registers lie outside their windows
===================  ======  ==================================================

The worst paths across a partition boundary are given in the following table, for the
functional mode.

=========  =======  ===========  ==========================================================
Check      Corner   Slack (ps)   Path
=========  =======  ===========  ==========================================================
setup      SS       +50.8        ``u_station_symbol_west.data_out[16]`` to P0's
                                 ``input_symbol[16]``
hold       SS       +50.8        ``scan_in[4]`` to a scan input of P0's ``u_ring_node``
hold       FF       +10.9        ``scan_in[4]`` to a scan input of P0's ``u_ring_node``
=========  =======  ===========  ==========================================================

The insertion at the port registers is 170 to 225 ps over the clock plan's target at
every corner, and the spread (65.1, 47.2 and 37.1 ps) is wider than each window too.
The earliest port register is a sample register of P4 and the latest a central-unit
port register of the top. The clock plan's targets or the tree must change before
this check can pass; it is listed in signoff/pending.

The scan check shifts only, and no capture cycle is simulated. The four-state run
releases both resets together at their minimum length, and the testbench's own runs
cover each reset alone and in mid-traffic. The memory model is typical-only, so every
timing figure of a path through a memory is an estimate.
