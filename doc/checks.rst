.. ============================================================================
.. checks.rst: the project's own checks beside sign-off
.. ============================================================================

==================================
Sandstone-PRC precoder: own checks
==================================

1 Design
========

The sign-off command judges each level alone. Seven checks of the project's own cover
what it leaves out: a scan shift through every chain, a four-state reset run, the SLVT
share, flat timing across both levels, the outline, the clock insertion at the port
registers and the south band with the north pin order. Each is a make target that prints one verdict line with its figure and
exits non-zero on a miss. A check that cannot read its inputs, or whose tool stops
before its last report, fails. ``make -k checks`` runs all seven, and the products go to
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
``check-band``       the top's DEF                     the south band holds the sample     floorplan, section
                                                       path buffers and no other cell,     3; interface,
                                                       every north pin is at its place     section 2.1
                                                       in the order table, and the top's
                                                       other floorplan targets hold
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
once both levels have a tree. A driven net without parasitics, other than a tie
cell's or one without loads, fails the check.

The port delays count from the top register nearest the mean clock arrival of the
top's own registers at every corner, with clock gates and memories left out, which is
the reference that the top's flow and sign-off take with the partitions as macros.
The partitions' registers outnumber the top's, and with them in the mean the
reference moved to an arrival that no port budget names (on R16's layouts, 442.0 ps
at FF against 422.5 ps for the top's registers). The log names the reference register
and the means at each corner. The report gives WNS, TNS and the number
of violating endpoints for setup at SS and hold at SS and FF, and for each the worst
path of each kind across a partition's boundary: bus station to partition, partition
to ``reduce_invert`` (Gram gather), ``reduce_invert`` to partition (coefficient
return) and partition to sample port. A kind without a path fails the check.

The target ``flat-budgets`` reports, in the same flat timing of the func mode, how
each budget line of the partition's ports.sdc holds at the eight instances. The
budget D counts from the clock arrival R of the instance's own reference register,
the register nearest the mean of its registers at that corner, taken late at SS and
early at FF. An input is measured at every leaf load of the partition's net behind the
pin, by its latest arrival A at SS or its earliest at FF, because one top net can feed
several partitions. An output is measured at the leaf driver of that net by its
required time Q. The budget slack is given by the following table, with T the period
and u the uncertainty of the partition's ports.sdc.

==========  ======  ============================
Budget      Corner  Budget slack
==========  ======  ============================
input max   SS      R + D - A
input min   FF      A - (R + D)
output max  SS      Q - (T + R - D - u(setup))
output min  FF      (R - D + u(hold)) - Q
==========  ======  ============================

The worst budget slack of each line, its pin and the flat slack there are written to
build/checks/flat/budgets.rst. A negative budget slack is reported and does not fail
the target. It fails when a budget line cannot be read or a connected pin has no
time. Port bits without a load inside the partition (``inv_data[61:53]``) are listed
instead of measured.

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
SS      650                +/- 30
TT      515                +/- 25
FF      435                +/- 20
======  =================  ===============

The check fails at once when either level's newest stage has no clock tree.

2.6 Hand-off readback
---------------------

The target ``handoff-readback`` reads back, after ``make handoff``, what the hand-off
gives an integrator of each level: its netlist, its functional SDC and its SPEF from
build/handoff/<level>/, and at the top the partition's abstract and its timing model
of the corner, with the kit's libraries. One session is run for each corner, SS and
FF, since the models were written one corner a session. Every clock must be
propagated. scripts/handoff_compare.py then compares the worst setup slack at SS and
the worst hold slack at SS and FF with the functional figures of the level's sign-off
report (build/signoff/<level>/report.json), within 0.5 ps. A session without its
result line, a missing figure or a larger difference fails. The top's own abstract and
timing models and the shift-mode SDC are not read back.

3 Failing cases
===============

Each check is seen to fail on the bad input of the following table. A test target
passes only when its check fails in the expected way. ``make -k test-checks`` runs
all of them but ``test-bus-plan`` and ``test-handoff-readback``, which read a
sign-off run of the top and the hand-off views.

==========================  ====================================================  ==============================
Target                      Bad input                                             Expected failure
==========================  ====================================================  ==============================
``test-check-scan``         tests/cases/scan_enable_open.sed: the first scan      a partition chain fails
                            flop's SE tied low
``test-check-reset-x``      tests/cases/reset_x_unreset.sed: ``cu_in_ready``      ``cu_in_ready`` unknown
                            kept through reset
``test-check-slvt``         tests/cases/slvt_heavy.sed: every RVT cell of the     share over 28%
                            partition made SLVT
``test-check-flat``         tests/cases/flat_late_capture.sdc: 400 ps of          negative setup WNS
                            setup uncertainty on ``core_clk``
``test-check-outline``      tests/cases/outline_wide_channel.sed: P7 moved to     channel P6 to P7 over 10 um
                            x = 1,000 um
``test-check-port-skew``    tests/cases/port_skew_late_clock.sdc: 1 ns of         port registers outside the
                            source latency on ``core_clk``                        window
``test-check-band``         tests/cases/band_faults.tcl: a ``symbol_scaler``      one other cell in the band
                            cell set down on the band's lowest row
``test-check-pin-order``    tests/cases/pin_order_faults.tcl: ``sym_data[0]``     both pins away from their
                            and ``sym_data[1]`` swapped                           places
``test-flat-budgets``       tests/cases/budget_unread_option.sed: the ``inv_*``   the budget line cannot be
                            max budget given ``-clock_fall``                      read
``test-bus-plan``           tests/cases/bus_plan_renamed_station.sed: the east    the leg's pattern matches
                            symbol station renamed                                no net
``test-handoff-readback``   tests/cases/handoff_setup_uncertainty.sed: 10 ps      setup at SS 10 ps below
                            more setup uncertainty on ``core_clk`` in the         sign-off's
                            top's hand-off SDC
==========================  ====================================================  ==============================

4 Results
=========

The last results are given in the following table. Both levels were read at their
6_final stage, of the release run R19 (``make signoff`` on a fresh clone of commit
6281010, build/ empty), with the parasitics of that run's sign-off of each level. The
figures equal those of R17, whose layouts R19 repeats. ``handoff-readback`` ran on the
same run's hand-off views, from the scripts of the commit that adds it.

====================  ======  ==================================================
Target                Result  Figure
====================  ======  ==================================================
``check-scan``        pass    partition chains 0 to 3 of 857 flops and chain 4
                              of 47. Top chains 0 to 3 of 6,856 and chain 4 of
                              376 through P0 to P7, chain 5 of 6,709 and chain 6
                              of 47
``check-reset-x``     pass    12 control outputs known and every sample 0 for
                              400 core and 40 ring cycles after a minimum reset,
                              on the RTL and on the netlists
``check-slvt``        pass    partition 18.9%, top 20.3%
``check-flat``        pass    setup WNS +9.9 ps (func, SS), hold WNS +23.5 ps
                              (SS) and +7.3 ps (FF), in both modes
``check-outline``     pass    utilization 52.1% routed, channels 4.43 um,
                              strip 998.68 by 169.83 um, aspect 5.88:1
``check-port-skew``   pass    insertion 648.6 ps mean at SS (639.6 to 657.4),
                              513.7 ps at TT (499.1 to 528.3), 435.4 ps at FF
                              (416.0 to 452.9), all 465 port registers within
                              650, 515 and 435 ps with their tolerances
``check-band``        pass    291 sample path buffers and no other cell in the
                              south band; the 201 north pins at their places
``handoff-readback``  pass    setup +15.92 ps (partition) and +19.66 ps (top) at
                              SS, hold +24.33 and +23.47 ps at SS and +9.25 and
                              +7.26 ps at FF, each equal to sign-off's
====================  ======  ==================================================

In R15 and R16 check-flat failed with hold -25.8 ps at FF on 27 ``cu_out_data``
outputs and setup -3.5 ps at SS inside ``reduce_invert``. The hold misses came from
the port reference, which the partitions' registers had moved (section 2.3). The
setup path read 9.3 ps worse flat than in sign-off's run, because the flat check's
timer gives one cell arc on it 10.7 ps more delay than sign-off's timer, and the top's
ECO now aims 15 ps above zero. runs/r17_flat.rst gives the paths, and
runs/precoder_timing.txt the worst boundary paths.

Against the targets of commit 531ecd8 (620, 490 and 415 ps, taken from the flow's
own extraction) check-port-skew failed: sign-off's extraction reads the clock wires
about 30 ps later. The targets were derived again on sign-off's extraction
(doc/floorplan.rst section 6.2).

The scan check shifts only, and no capture cycle is simulated. The four-state run
releases both resets together at their minimum length, and the testbench's own runs
cover each reset alone and in mid-traffic. The memory model is typical-only, so every
timing figure of a path through a memory is an estimate.
