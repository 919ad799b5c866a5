.. ============================================================================
.. checks.rst: the project's own checks beside sign-off
.. ============================================================================

==================================
Sandstone-PRC precoder: own checks
==================================

1 Design
========

The sign-off command judges each level alone. Eight checks of the project's own cover
what it leaves out: a scan shift through every chain, a four-state reset run, the SLVT
share, flat timing across both levels, the outline, the clock insertion at the port
registers, the south band with the north pin order and the spare cells. Each is a make
target that prints one verdict line with its figure and exits non-zero on a miss. A
check that cannot read its inputs, or whose tool stops before its last report, fails.
``make -k checks`` runs all eight, and the products go to build/checks/.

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
``check-spares``     each level's routed DEF and its   every cluster is complete and as    floorplan, section
                     placement-stage DEF               placed, its inputs are on its own   10
                                                       ties, its flops on the clock tree,
                                                       its outputs unloaded, every kind
                                                       is within reach of every logic
                                                       cell and every spare pin has
                                                       router access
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

The top's constraints derate every cell by 5%, and hold no memory. The memory has a
typical view only, so the partition's constraints derate its arcs by 10% (0.90 early,
1.10 late). The flat session applies those two lines, as they stand in the partition's
ports.sdc, to the memory in every corner's libraries, and prints them. It stops when the
file has no such lines or a corner lacks the memory, and ``check-flat`` and
``flat-budgets`` fail without the printed derate. Every flat session (check-port-skew,
clock-arrivals and the bus plan too) loads the design this way.

The port delays count from the top register nearest the mean clock arrival of the
top's own registers, with clock gates and memories left out, which is the reference
that the top's flow and sign-off take with the partitions as macros. The partitions'
registers outnumber the top's, and with them in the mean the reference moved to an
arrival that no port budget names (on R16's layouts, 442.0 ps at FF against 422.5 ps
for the top's registers). Each register counts midway between its earliest and latest
clock arrival over the corners of the session, read from the timer's pin properties.
In a session of one corner, as sign-off runs them, that is the corner's own mean.

Sign-off's timer times an output delay with a reference pin against the reference's
late arrival in a setup check and its early arrival in a hold check, on the side of
the data path. The flat timer takes the other side, as it does for a capturing
register. The flat check therefore adds, to every path that ends at an output delay
with a reference pin, the spread between the reference's late and early arrival at
that corner (84.1 ps for ``core_clk`` at SS and 56.7 ps at FF on R21's layouts). The spread is read from
the reference register's own setup and hold checks, which capture on its early and its
late arrival. Reconvergence credits nothing on these paths, because the top's tree and
the partitions' trunk part at the ``core_clk`` port, and the timer removes the
pessimism of every shared clock path itself. The log names the reference register and
the spread at each corner.

The report gives WNS, TNS and the number of violating endpoints for setup at SS and
hold at SS and FF, and for each the worst path of each kind across a partition's
boundary: bus station to partition, partition to ``reduce_invert`` (Gram gather),
``reduce_invert`` to partition (coefficient return) and partition to sample port. A
kind without a path fails the check. The timer's own path reports, without the credit,
are written beside the report.

The target ``flat-budgets`` measures, in the same flat timing, how each budget line of
the partition's constraints holds at the eight instances: the lines of ports.sdc and,
for the core scan chains, those of the mode's own file, in the func and the shift
mode. Each mode and corner is a session of its own, max lines at SS and min lines at
FF. The budget D counts from the clock arrival R of the instance's own reference
register, the register nearest the mean of its registers at that corner, taken late at
SS and early at FF, which are the sides that sign-off's timer takes for the partition's
port delays. An input is measured at every leaf load of the partition's net behind the
pin, by its latest arrival A at SS or its earliest at FF on the timer's paths of the
line's clock, because one top net can feed several partitions. An output is measured at
the leaf driver of that net by its required time Q on the paths that end at the line's
clock, with the credit above where a path ends at an output delay of the top. The budget
slack is given by the following table, with T the period and u the uncertainty of the
partition's ports.sdc.

==========  ======  ============================  ==============
Budget      Corner  Budget slack                  Leg
==========  ======  ============================  ==============
input max   SS      R + D - A                     A - R
input min   FF      A - (R + D)                   A - R
output max  SS      Q - (T + R - D - u(setup))    T + R - u - Q
output min  FF      (R - D + u(hold)) - Q         R + u - Q
==========  ======  ============================  ==============

The leg is the budget at which the line's slack is zero, so a max budget must be at
least its leg and a min budget at most its leg. The worst instance of each line, its
leg, its budget slack, its pin and the flat slack there are written to
build/checks/flat/budgets.rst by scripts/budget_table.tcl, and the log gives the
budget slack at each instance. The target fails on a negative budget slack at any
instance, on a budget line that cannot be read and on a connected pin without a path of
the line's clock. Port bits without a load inside the partition (``inv_data[61:53]``)
are listed instead of measured.

2.4 Outline
-----------

The partition's utilization is the floorplan check's own figure, cells, taps and
memories over the core, without fillers. A layout whose signal nets carry wires is
judged by its measured figure, because routing has already added its cells. A placed
layout is judged by the figure expected after routing, with the placed cells grown by
4% (``routed_growth`` of the partition's setup.tcl), a little over the 3.6% and 3.2% by
which they grew up to the routed layouts of R19 and R24. The target first runs the whole
floorplan check on the partition's newest stage and fails on any of its faults. It
then reads that utilization and judges it against the specification's 53%, with the
channels and the aspect. Channels are the gaps between neighbouring partitions in the
top's DEF, and the aspect is the die's width over its height.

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
gives an integrator of each level. It runs the three parts below with ``make -k``, so
that each gives its verdict, and fails when any of them fails. Every session loads
one corner, because the models were written one corner a session.

``handoff-readback-timing`` reads each level's netlist, its SDC of the func or the
shift mode at the corner (<level>_<mode>_<corner>.sdc) and its SPEF from
build/handoff/<level>/, and at the top the partition's abstract and timing model of the
corner, with the kit's libraries. One session is run for each mode at SS and at FF.
Every clock must be propagated. The hand-off SDCs are written by
scripts/handoff_sdc.tcl, one for each mode and corner, with each port delay's
reference register set to the one that sign-off's run named for that mode and corner,
because the register nearest the mean arrival changes with the corner and the timer.
scripts/handoff_compare.py then compares the worst setup slack at SS and the worst
hold slack at SS and FF with the figures of the same mode in the level's sign-off
report (build/signoff/<level>/report.json, for example ``setup_slack_shift_SS_ns``),
within 0.5 ps. A session without its result line, a missing figure or a larger
difference fails.

The kit's clock gates (ICG cells) carry two falling arcs from CLK to GCLK, under the
conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. In shift mode ``scan_en``
holds SE at 1 and ENA is free, and the readback timer then takes neither arc: it
passes no clock through the gate, and the registers behind it go untimed. On R26's
views the top's shift setup at SS read 264.41 ps so, against sign-off's 190.25 ps,
whose worst path ends behind such a gate. Each session therefore reads a run-time
copy of the kit's sequential libraries (build/checks/readback_liberty/<corner>/)
with the condition taken off the first of the two arcs, every other line as the
kit's; the same session then read 191.04 ps. A library in which that arc is not
found once for each clock gate stops the session with a FAIL line.

``handoff-readback-abstract`` reads each level's layout, sign-off's
build/signoff/<level>/layout/final.def or else the flow's 6_final.def, and then the
level's hand-off abstract as a library macro. Every port bit of the hand-off netlist
must have a pin of the same direction in the abstract, on the same layer and die edge
as in the layout and with the same shape. Every signal pin of the abstract must be a
port of the netlist, and the macro must have the size of the die.

``handoff-readback-models`` times the top twice at each of SS, TT and FF. One session
links the hand-off netlist with its SPEF and the partition's model of the corner. The
other places the top's own abstract and model of the corner (``precoder_slow``,
``_typical`` or ``_fast``) as the only instance of a wrapper with the netlist's
ports. Both read constraints/precoder/views.sdc, the SDC from which
flow/common/handoff.tcl writes the models, with its clock ports undriven and its 5%
derates. Each session gives, for each edge, the required time at every input for
setup and for hold with the capturing clock, and the latest and earliest arrival at
every output from the edge at the clock port with the launching clock. The inputs'
delays are removed before the outputs are measured, so that only clocked paths reach
them, and the required times do not depend on those delays.
scripts/handoff_model_compare.py fails on a figure that only one session gives, on a
different clock and on a difference of more than 2.5 ps.

A timing model carries no path exception. The model writer times the reset inputs
``core_rst_n`` and ``ring_rst_n`` by their recovery checks, with the clock's latency,
and drops their ``set_max_delay -ignore_clock_latency``: on R26's views the model's
required time at ``core_rst_n`` was 586 ps later at SS than the netlist's under that
exception. Both sessions therefore time the two reset inputs without it
(``unset_path_exceptions -setup``), so that the model's arcs are compared with the
netlist's own recovery paths; on R26's views every figure then agreed within 2.0 ps
(``core_rst_n`` -0.70 ps at SS). The exception itself stands in the hand-off SDC of
each mode, which ``handoff-readback-timing`` reads back, and doc/integration.rst says
that an integrator times the reset inputs by it.

The limit covers the interpolation in the models' load and slew tables. It was set on
the top that ``make route-top`` built just before commit 715a818, with the extraction
and figures of a sign-off timing run (``--only slack``) of that top, and with models
written by flow/common/handoff.tcl into a scratch folder. At SS every port but the
two resets agreed within 2.14 ps (``scan_out[6]``, latest fall). The models' clock
insertion arcs, pulse width, minimum period and pin capacitances are not compared.

2.7 Equivalence
---------------

The target ``equivalence`` proves three netlists equal to the RTL: the partition's
routed netlist, the top's synthesized netlist and the top's routed netlist. Each proof
runs in a folder of its own (build/flow/antenna_partition/equivalence_final,
build/flow/precoder/equivalence_synth and build/flow/precoder/equivalence_final) and
writes its pass file only when the checker proves equivalence. A difference, a proof
still open at the end of its 900 s budget and a refused input all fail. Each proof
reads its netlist and the RTL by content and runs on 4 threads. The CI proof of the
partition's placed netlist (``ci-equivalence``) is set up in the same way.

The reference is the level's RTL without the scan outputs, which become inner wires of
a copy of the netlist. ``scan_en`` is held at 0 and both resets are held for four
cycles at the start. Registers are not paired by name, and the compare points are the
outputs and the pins of the memories, which are compared as black boxes. At the top
the eight partitions are black boxes too, so the top's proofs rest on the partition's
own. Filler and tap cells have no outputs and are left out. The synthesis stages of the
level guide the search. They instantiate the partitions without declaring them, and a
stage that cannot be linked is not read, so the declarations are added to a copy of
each stage. Without them the proof of the top's routed netlist was still open after
649 s, with 448 registers of the RTL not related to the netlist's, and with them it
ends in 15 s.

The results are given in the following table, with wall times on 4 threads. The
netlists are those of a ``make signoff`` run of commit 534dd45 that was stopped during
the top's sign-off, and the partition's is the one that this run signed off.

=============================  ======  ==============  =========
Netlist                        Result  Compare points  Wall time
=============================  ======  ==============  =========
partition, routed (6_final.v)  pass    618             17 s
top, synthesized (1_synth.v)   pass    2,244           14 s
top, routed (6_final.v)        pass    2,244           15 s
=============================  ======  ==============  =========

``test-equivalence`` makes the first XOR2 of the routed partition an XNOR2
(tests/cases/equivalence_xor_swap.sed) and passes only when the proof ends with a
difference. On the same partition netlist the difference was found at
``sample_data[0]`` 37 cycles after reset, in 227 s.

The scan mode, glitches on clocks and resets, and the power netlists (6_final_power.v)
are not proved. Scan shifting is simulated by ``check-scan``.

2.8 Spare cells
---------------

Both levels carry clusters of spare cells, placed by flow/common/spares.tcl after
global placement and fixed there, so that a change of function can be made in metal
alone (doc/floorplan.rst section 10). ``check-spares`` reads each level's routed
layout (6_final.def) and the layout of its placement stage (3_place.def) under
build/flow/<level>/, one session a level. It reads the routed stage whatever the
newest stage is, and ``SPARE_LEVELS`` limits it to one level (``make check-spares
SPARE_LEVELS=antenna_partition``). The kinds, their masters and their tie cells come
from the mix table ``spare_mix`` of flow/common/spares.tcl, and the reach from
``spare_reach`` of the level's setup.tcl, 20 um in the partition and 30 um at the top.

The check fails on each fault of the following table, and names it.

=====================  ==============================================================
Fault                  Found when
=====================  ==============================================================
``kind missing``       a cluster lacks a kind of the mix table
``wrong master``       a spare's master is not the one of the mix table
``cluster missing``    a cluster of the placement stage has no cell left
``floating input``     a spare input has no net
``input not on tie``   a spare input's net is driven by anything other than its own
                       cluster's tie cell of the mix table (a buffer between them
                       fails too)
``clock``              a flop's CLK is not on a clock net that comes from ``core_clk``
                       through buffers and inverters alone
``floating output``    a spare or tie output has no net
``loaded output``      a spare output's net has any terminal but the spare
``output net``         a spare output is not on its own net ``spare_cNN_KIND_y``
``tie net``            a tie net has another name or holds a cell of another cluster
``removed``            a spare of 3_place.def is not in the routed layout
``resized``            a spare's master differs from 3_place.def
``moved``              a spare's location or orientation differs from 3_place.def
``new spare``          a cell named ``spare_c*`` is not in 3_place.def
``unknown kind``       a cell named ``spare_c*`` has no kind of the mix table
``reach``              a logic cell is farther than the reach from the nearest spare
                       of a kind
``no access point``    a signal pin of a spare or tie cell has no preferred access
                       point after the router's pin access
``logic rule``         the check's logic cells differ in number from those of
                       ``spare_logic_points``
``no spares``          either layout has no spare cell
``no layout``          a layout is missing or cannot be read
=====================  ==============================================================

Logic cells are those for which the flow places the clusters (``spare_logic_points``
of flow/common/spares.tcl): synthesized gates and registers, clock gates and cones
rebuilt by repair, without the buffers that repair adds, ties, taps, fill, blocks and
spares, and at the top without synthesized buffers (none is left after placement). The distance
runs from cell centre to cell centre. The flow lifts the top's cells below the trunk
rows to ``spare_y_min`` when it places the clusters, and the check measures them where
they stand. For each kind the log gives the count, the area and the worst and 95th
percentile distance over the logic cells, and one line per level gives the totals.
The search takes the clusters nearest first and stops where a cluster's centre lies
farther than the best distance so far plus the largest cluster radius, so its figures
equal those of a search over every spare.

The router's pin access runs in the check's session, after the layout is read. Cells
more than 0.5 um from every cluster are first taken out of the session's copy, because
they cannot change a spare pin's access and the router spends its time on them. On the
partition of trial layout T6, pin access over the whole layout took 7.7 minutes
on 4 threads and gave each of the 924 spare pins the same preferred access point as
the check's session, which takes about 30 s. An open pin gets no access point, so an
open spare input fails twice.

The check does not read the spares' supply pins, because the DEF gives the supply
connections by wildcard. The placement stage's own check stops on any cell whose
supply pin is off the grid's nets, spares included, and sign-off's grid check judges
the routed layout. The check finds pin access but does not prove that a change
can be routed to a spare, and it follows each flop's clock net up to the port without
timing it.

``make test-check-spares`` writes three bad copies of the routed partition into
build/checks/spares_fault/ with tests/cases/spare_faults.tcl and passes only when the
check fails on each with the faults named in section 3. The verdicts seen on the
partition of trial layout T7, whose layout R30 rebuilt, are given in the following
table; those on T6's partition were the same.

==================  ======================================================================
Bad input           Verdict
==================  ======================================================================
NAND2 removed       ``check-spares: FAIL antenna_partition (kind missing 1, removed 1)``
input A open        ``check-spares: FAIL antenna_partition (floating input 1, no access point 1)``
cluster removed     ``check-spares: FAIL antenna_partition (cluster missing 1)``
==================  ======================================================================

On the layouts of R32 the check passed at both levels, with the figures of the
following table. The reach is that of the worst kind. On trial T6, with 43 clusters at
the top, it passed in 2.5 minutes on 4 threads; with the whole cluster removed, the
partition's worst reach rose to 19.96 um. On R29's layouts, which have no spares, it
failed at both levels with ``no spares``, and on trial T7 with ``reach``: a register
at the strip's east end was 48.43 um from every cluster (runs/r30_release.rst section
4).

=========  ========  =====  ==========  ===========  ===========  =====  ============
Level      Clusters  Cells  Area (um2)  Logic cells  Reach (um)   95%    Pins with
                                                                  (um)   access
=========  ========  =====  ==========  ===========  ===========  =====  ============
partition  22        308    39.5        26,309       17.64 of 20  14.25  924 of 924
top        40        560    71.7        31,939       22.11 of 30  17.28  1,680 of
                                                                         1,680
=========  ========  =====  ==========  ===========  ===========  =====  ============

3 Failing cases
===============

Each check is seen to fail on the bad input of the following table. A test target
passes only when its check fails in the expected way. ``make -k test-checks`` runs
all of them but ``test-bus-plan`` and the five hand-off cases, which read a sign-off
run of the top and the hand-off views. ``test-check-outline`` runs
``test-check-outline-routed`` first, and ``test-handoff-readback`` the four other
hand-off cases before it.

==================================  ====================================================  ==============================
Target                              Bad input                                             Expected failure
==================================  ====================================================  ==============================
``test-check-scan``                 tests/cases/scan_enable_open.sed: the first scan      a partition chain fails
                                    flop's SE tied low
``test-check-reset-x``              tests/cases/reset_x_unreset.sed: ``cu_in_ready``      ``cu_in_ready`` unknown
                                    kept through reset
``test-check-slvt``                 tests/cases/slvt_heavy.sed: every RVT cell of the     share over 28%
                                    partition made SLVT
``test-check-flat``                 tests/cases/flat_late_capture.sdc: 400 ps of          negative setup WNS
                                    setup uncertainty on ``core_clk``
                                    the memory derate read from the top's ports.sdc,      the session stops: "no early
                                    which has none                                        and late memory derate"
``test-check-outline``              tests/cases/outline_wide_channel.sed: P7 moved to     channel P6 to P7 over 10 um
                                    x = 1,000 um
``test-check-outline-routed``       tests/cases/outline_short_core.sed: the routed        routed utilization over 53%
                                    partition's top 14 rows removed, so its core is       in both the floorplan check
                                    2.8% shorter                                          and the outline check
``test-check-port-skew``            tests/cases/port_skew_late_clock.sdc: 1 ns of         port registers outside the
                                    source latency on ``core_clk``                        window
``test-check-band``                 tests/cases/band_faults.tcl: a ``symbol_scaler``      one other cell in the band
                                    cell set down on the band's lowest row
``test-check-pin-order``            tests/cases/pin_order_faults.tcl: ``sym_data[0]``     both pins away from their
                                    and ``sym_data[1]`` swapped                           places
``test-flat-budgets``               tests/cases/budget_unread_option.sed: the ``inv_*``   the budget line cannot be
                                    max budget given ``-clock_fall``                      read
                                    tests/cases/budget_tight_line.sed: the ``inv_*``      ``inv_*`` input max overrun,
                                    max budget set to 450 ps, below its leg               verdict FAIL
``test-check-spares``               tests/cases/spare_faults.tcl on a copy of the routed  ``removed`` and ``kind
                                    partition: the first spare NAND2 by name removed      missing``
                                    the same NAND2's input A disconnected                 ``floating input`` and ``no
                                                                                          access point``
                                    every cell and net of that NAND2's cluster removed    ``cluster missing``
``test-bus-plan``                   tests/cases/bus_plan_renamed_station.sed: the east    the leg's pattern matches
                                    symbol station renamed                                no net
``test-handoff-readback``           tests/cases/handoff_setup_uncertainty.sed: 10 ps      func setup at SS 10 ps below
                                    more setup uncertainty on ``core_clk`` in the         sign-off's
                                    top's hand-off SDC
``test-handoff-readback-shift``     tests/cases/handoff_shift_hold_uncertainty.sed: 10    shift hold at FF 10 ps below
                                    ps more hold uncertainty on both clocks in the top's  sign-off's
                                    shift-mode SDC
``test-handoff-readback-gates``     the kit's sequential libraries at SS with the first   the session stops: "10 clock
                                    clock gate arc's type changed (a sed in the           gates and 9 conditional CLK
                                    Makefile)                                             to GCLK arcs"
``test-handoff-readback-abstract``  tests/cases/handoff_pin_moved.sed: ``cu_in_valid``    the pin on the south edge in
                                    moved to the south edge of the top's abstract         the abstract, on the north
                                                                                          edge in the layout
``test-handoff-readback-models``    tests/cases/handoff_model_falling_edge.sed:           arrival at ``cu_out_valid``
                                    ``cu_out_valid`` launched on the falling edge of      about half a period later in
                                    ``core_clk`` in the top's slow model                  the model
==================================  ====================================================  ==============================

4 Results
=========

The last results are given in the following table. Both levels were read at their
6_final stage, of run R32, the release run of release 1.3 (``make signoff
SIGNOFF_FLAGS=--release`` on a fresh clone of commit b1a28fa, build/ empty), with the
parasitics of that run's sign-off of each level, and ``handoff-readback`` ran on the
same run's hand-off views.

====================  ======  ==================================================
Target                Result  Figure
====================  ======  ==================================================
``check-scan``        pass    partition chains 0 to 3 of 857 flops and chain 4
                              of 47. Top chains 0 to 3 of 6,856 and chain 4 of
                              376 through P0 to P7, chain 5 of 7,007 and chain 6
                              of 47
``check-reset-x``     pass    12 control outputs known and every sample 0 for
                              400 core and 40 ring cycles after a minimum reset,
                              on the RTL and on the netlists
``check-slvt``        pass    partition 12.4%, top 27.0%
``check-flat``        pass    setup WNS +18.3 ps (func, SS), hold WNS +26.5 ps
                              (SS) and +9.2 ps (FF), in both modes, memories
                              derated by 0.90 and 1.10
``check-outline``     pass    utilization 52.8% routed, spares included,
                              channels 4.43 um, strip 998.68 by 169.83 um,
                              aspect 5.88:1
``check-port-skew``   pass    SS 642.0 ps mean (625.7 to 662.3), TT 509.0 ps
                              (493.6 to 526.2), FF 432.9 ps (418.6 to 447.8)
``check-band``        pass    the sample path buffers and no other cell in the
                              south band; the 201 north pins at their places
``check-spares``      pass    partition 22 clusters, 308 cells, 39.5 um2, reach
                              17.64 of 20 um, 924 of 924 pins with access; top
                              40 clusters, 560 cells, 71.7 um2, reach 22.11 of
                              30 um, 1,680 of 1,680 pins
``flat-budgets``      pass    36 lines in two modes at every instance, worst
                              +21.4 ps (``$ring_outputs`` out-min, FF, P4)
``equivalence``       pass    partition 6_final, top 1_synth and 6_final
                              equivalent to the RTL
``handoff-readback``  fail    timing and abstracts pass; the top's slow model
                              gives ``scan_out[6]`` +2.69 ps against the
                              netlist, over the limit of 2.5 ps (section 4 of
                              runs/r32_release.rst)
====================  ======  ==================================================

On R30's layouts (release 1.2), whose flat sessions timed the memories at the top's
5%, every check above passed, check-flat with hold +3.6 ps at FF and flat-budgets with
a worst +2.4 ps. On R29's layouts (release 1.1) every check above passed but
check-spares, which
failed at both levels with ``no spares``. On trial T7 check-spares failed with
``reach`` (a register at the strip's east end 48.43 um from every cluster), and on
trials T12 and T13 check-port-skew failed at SS (doc/floorplan.rst section 6.1).
On R26's layouts (fresh clone of d3711dd) check-port-skew failed at FF, flat-budgets
on two min lines by 2.6 and 0.9 ps, and handoff-readback on the shift-mode setup and
the top's models' reset inputs; R28 (fresh clone of 635f073) failed check-flat by 2.3
ps and check-port-skew at SS. runs/r26_signoff.rst, runs/r28_signoff.rst,
doc/floorplan.rst sections 5.3, 5.4 and 6 and section 2.6 above give the causes and
the fixes.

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
