.. ============================================================================
.. integration.rst: notes for chip integration of the precoder
.. ============================================================================

=========================================
Sandstone-PRC precoder: integration notes
=========================================

1 Design
========

The precoder is a hard block of 998.676 x 169.83 um (169,605 um2, the outline of RTL
freeze, run R13) that sits between the fronthaul
engine on its north edge and the eight antenna chains (IFFT and front end) on its
south edge. Its ports, transfers and registers are specified in doc/interface.rst and
its floorplan, power plan and clock plan in doc/floorplan.rst. This note collects
what each neighbour must agree with. The figures below are the specification's
targets or come from the routed block, each with the run that gave it (runs/runs.rst);
the block's sign-off status is given in the README.

2 Neighbours
============

The neighbours and what they share with the precoder are listed in the following
table.

======================  ================================  =================================================
Neighbour               Ports                             Agreement
======================  ================================  =================================================
fronthaul engine        ``sym_*``, ``chan_*``             north edge, west quarter, in the pin order of
                                                          interface section 2.1; 400 ps input delay and
                                                          320 ps output delay against the agreed clock
central unit            ``cu_in_*``, ``cu_out_*``         north edge, routed across the fronthaul engine;
                                                          450 ps input delay, 320 ps output delay
antenna chain p         ``sample<p>_*``                   south edge under partition p; 320 ps output
                                                          delay; all eight ports give a tone on the same
                                                          cycle, 10 cycles after its last north beat
register ring master    ``ring_in_*``, ``ring_out_*``     west and east edges, ``ring_clk`` domain, 4 ns
                                                          budgets both ways
test controller         ``scan_en``, ``scan_in``,         west and east edges, seven chains
                        ``scan_out``                      (interface section 2.2)
clock and reset         ``core_clk``, ``ring_clk``,       west edge; resets asserted asynchronously,
                        ``core_rst_n``, ``ring_rst_n``    released synchronously inside
======================  ================================  =================================================

The north pins of the fronthaul engine and the central unit stand at the places in
the following table, on M5 at the die's north edge (y = 169.83 um). The floorplan
check fails when a placed pin leaves its place.

.. Table written by scripts/north_pins.tcl from flow/precoder/setup.tcl.

=======================  =====  ================  ================  =====
Pins                     Count  First x (um)      Last x (um)       Layer
=======================  =====  ================  ================  =====
``sym_valid``            1      20.172            20.172            M5
``sym_first``            1      20.748            20.748            M5
``sym_data[0:63]``       64     21.324            57.612            M5
``chan_valid``           1      58.188            58.188            M5
``chan_first``           1      58.764            58.764            M5
``chan_data[0:63]``      64     59.340            95.628            M5
``chan_ready``           1      96.204            96.204            M5
``cu_in_valid``          1      96.780            96.780            M5
``cu_in_data[0:31]``     32     97.356            115.212           M5
``cu_in_ready``          1      115.788           115.788           M5
``cu_out_valid``         1      116.364           116.364           M5
``cu_out_data[0:31]``    32     116.940           134.796           M5
``cu_out_ready``         1      135.372           135.372           M5
=======================  =====  ================  ================  =====

3 Clock latency
===============

The port budgets count from the mean clock arrival at the precoder's port registers,
so both neighbours must launch and capture on a clock that arrives with the same
latency. The targets at the port registers are given in the following table. They are
the targets of the clock plan (doc/floorplan.rst section 6), derived from the trunk
that carries ``core_clk`` from the west pin to the eight partitions, and they replace
the earlier 450, 340 and 270 ps, which assumed a trunk about 40% faster than the kit's
M6 wiring allows.

==========  ==============================  ==========================
Corner      Insertion at port registers     Tolerance
==========  ==============================  ==========================
SS          650 ps                          +/- 30 ps
TT          515 ps                          +/- 25 ps
FF          435 ps                          +/- 20 ps
==========  ==============================  ==========================

A neighbour whose own tree differs from these must change its budget by the
difference, because the precoder's budgets are met only against this latency.

``core_clk`` and ``ring_clk`` enter on the west edge. ``core_clk`` drives a trunk of
BUFx16f on M6 and M7, behind three root buffers, to a tap over each partition's clock
pin, and the strip's own tree behind a delay line of four trunk legs (doc/floorplan.rst
section 6). ``ring_clk`` (10 ns) has a tree of its own from its pin.

3.1 Latency at the sample ports
-------------------------------

A tone leaves all eight sample ports on the same cycle. The tone latency counts from
the edge at which the north port register takes a tone's last beat to the edge at which
the port's sample register takes its sample (doc/plan.rst section 4.2). The group loop
counts from the edge at which a group's last Gram beat enters its partition's output
register to the edge at which the group's column-b beat is registered in the partition
(doc/plan.rst section 4.3). The testbench measures both at every port
(run ``write_wait`` at commit 09941b5, on the RTL and on the netlists that sign-off
simulates), and they are given in the following table against the specification's
limits.

=======  =========  =====  ===================  ====================
Port     Partition  Tones  Tone latency         Group loop
                           (limit 15 cycles)    (limit 23 cycles)
=======  =========  =====  ===================  ====================
sample0  P0         888    10                   18
sample1  P1         888    10                   18
sample2  P2         888    10                   18
sample3  P3         888    10                   18
sample4  P4         888    10                   18
sample5  P5         888    10                   18
sample6  P6         888    10                   18
sample7  P7         888    10                   18
=======  =========  =====  ===================  ====================

The group loop of a port is the top's LOOP_MAX register (the longest loop over all
groups, taken on the earliest partition) plus the lag of that partition's ZF write
behind the earliest. The lag is found by a single ZF read sent a growing number of
cycles after each group, and is 0 at every port.

4 Resets
========

The first transfer that a port takes after a reset is the one at the third rising edge
of its clock after the edge at which the reset pin is seen high (interface section 7).
The symbol port and the ring input have no ready, so the fronthaul engine and the ring
master must wait for that edge. ``core_rst_n`` must stay low for at least 64
``core_clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles and 8 ``core_clk`` cycles.

Both reset inputs are timed by ``set_max_delay -ignore_clock_latency 904`` (ps) from
the pin, in every mode's SDC of the hand-off: the release edge must reach the
synchronizers within one period of the clock edge at the pin, whatever the clock's
latency inside. A timing model carries no path exception, so the top's models
(precoder_slow/typical/fast.lib) time the two inputs by the synchronizers' recovery
checks with the clock's latency inside, which allows the edge about 366 to 586 ps
more (R26's views). An integrator who times the top by its models times the reset
inputs by that SDC line, not by the models' arcs.

5 Scan
======

Seven chains enter on the west edge (``scan_in``) and leave on the east edge
(``scan_out``), with ``scan_en`` static on the west edge. They shift at 100 MHz with
``scan_en`` high, chains 0 to 3 and 5 on ``core_clk`` and chains 4 and 6 on
``ring_clk``. Every scan flop is an SDFHx1 with only an inverting output, so a chain
inverts once for each flop. The lengths traced in the routed netlists (check-scan,
run R19) are given in the following table.

=====  ==========  ======  =================================================
Chain  Clock       Flops   Route
=====  ==========  ======  =================================================
0-3    core_clk    6,856   through P0 to P7 in order, 857 in each partition
4      ring_clk    376     through P0 to P7, 47 in each partition
5      core_clk    7,007   the top's core registers
6      ring_clk    47      the top's ring node
=====  ==========  ======  =================================================

Chains 0 to 3 go straight into P0. The top times ``scan_in[0:3]`` against an input
delay of 290 ps, so the test controller must deliver them within 290 ps of the agreed
clock at SS. The top's wires and hold buffers then take the rest of P0's budget of 525
ps (func) and 710 ps (shift) at its pins (doc/floorplan.rst section 5.2).

6 Power
=======

The block uses M1 to M7 for signals and M8 and M9 for power. The partitions use M1 to
M6. The static IR drop limit of 3% per rail is shared: 0.5% inside a partition and 2.5%
at the top. The top is fed at bumps on a 60 um grid for each rail, VDD at x = 30 +
60i, y = 27 + 60j um and VSS half a pitch east, each feeding the M9 straps under its
16 um pad; the flow writes the feed points for sign-off
(build/flow/precoder/power_sources.toml). The package must provide those bumps,
51 for VDD and 48 for VSS. Sign-off's power of the workload is 358.9 mW at TT (runs
R15 and R19), about 513 mA at 0.7 V, or 10 mA on average for each VDD bump. Each memory is
taken as 2.5 mW, so these figures are estimates.

7 Views
=======

``make handoff``, run after ``make signoff``, writes the hand-off views of both levels
into build/handoff/<level>/. They are listed in the following table, with how each is
made and what it was checked against. No view is committed.

==========================  ====================================  ===================================
View                        Made by                               Checked against
==========================  ====================================  ===================================
<level>.gds                 the GDS merge of the routed level;    sign-off's DRC and LVS (R32); the
                            the top holds the partition's         memories are empty boxes
<level>.v, <level>_power.v  the routed database                   sign-off's equivalence and gate
                                                                  simulation, full proofs (R32)
<level>_SS/TT/FF.spef       sign-off's extraction, one rule set   sign-off's timing (R32)
                            for all corners
<level>.lef                 abstract of the routed database       the top's placement and sign-off
                                                                  read the partition's (R32); both
                                                                  read back against their layouts
<level>_slow/typical/       timing model, one session a corner    the partition's models are the
fast.lib                    with the clock ports undriven; the    views that the top was built and
                            partition's on the flow's             signed off with (R32); the top's
                            extraction, the top's on sign-off's   against its netlist at SS, TT, FF
<level>_<mode>_<corner>     the constraints of the func and the   timed back with the netlist, the
.sdc                        shift mode at SS, TT and FF, written  SPEF and at the top the
                            after the tree with each port         partition's LEF and models by
                            delay's reference register as         ``make handoff-readback``: setup
                            sign-off named it at that corner      at SS, hold at SS and FF against
                            (scripts/handoff_sdc.tcl)             sign-off's (doc/checks.rst 2.6)
==========================  ====================================  ===================================

The partition's models rest on the flow's extraction, because the top is built
against them before sign-off runs, and that extraction reads the long clock wires
about 30 ps earlier than sign-off's. The memory model is typical-only, so every timing
figure that involves a memory is an estimate, with the memory's arcs derated by 10%
early and late in the constraints.

8 Spare cells
=============

Both levels carry clusters of spare cells for a change of function in metal only, 22
in each partition and 40 at the top (doc/floorplan.rst section 10). Each cluster holds
ten gates and two scan flops, with every input on a tie cell of its cluster and every
output on a net of its own with no load. The cells are named ``spare_cNN_KIND``, their
output nets ``spare_cNN_KIND_y`` and their tie nets ``spare_cNN_tie_gates_lo`` and
``spare_cNN_tie_flops_lo``. The spare flops hang on leaf nets of ``core_clk``'s tree
and are off the scan chains, so the chain lengths of section 5 are unchanged. The
partition's ports and LEF pins do not change with its spares, which lie wholly inside
it.

9 Known limits
==============

The limits of this release are listed in the following table.

==========================  ==============================================================
Area                        Limit
==========================  ==============================================================
memories                    fakeram_256x64 has a typical-only timing view, no power data
                            and an empty layout, so timing through a memory, power and IR
                            drop are estimates, and its GDS is an empty box
scan                        chains are shifted in simulation only; no capture cycle and no
                            pattern generation were run
verification                mutants that survive the testbench were argued unreachable or
                            not seen at the ports from the RTL, not proved
                            (runs/r17_tests.rst)
views                       read back by make handoff-readback on R32: every setup and hold
                            figure of both modes equals sign-off's (0.00 ps), the
                            abstracts match their layouts, and the top's models agree with
                            its netlist within 2.5 ps but at ``scan_out[6]`` at SS, whose
                            latest fall the slow model gives 2.69 ps late (pessimistic);
                            at SS the models give every late arrival 0.5 to 2.7 ps later
                            than the netlist and most early arrivals up to 1.6 ps earlier;
                            the models time the reset inputs by
                            their recovery checks, and their max delay stands only in the
                            hand-off SDC (section 4)
flat timing                 the project's own script, with port delays counted from the
                            top's registers as in sign-off and the reference's spread
                            added at output delays (doc/checks.rst section 2.3)
partition budgets           every line of release 1.1's derivation (doc/floorplan.rst
                            section 5.2) holds at every instance in R32, worst +21.4 ps
                            (``$ring_outputs`` out-min, FF, P4); measured on one layout of
                            the top, with sign-off's extraction
spare cells                 check-spares shows every spare pin with router access and a
                            cluster within reach of every logic cell (R32); no change has
                            yet been routed to the spares, and the spare flops add 44
                            (partition) and 80 (top) sinks to core_clk's leaves
clock insertion             the port registers of both levels lie within each corner's
                            target of section 3 in R32 (SS 625.7 to 662.3 ps), with the
                            trunk routed first and three root buffers; trial layouts with
                            the trunk routed among the other nets moved the partitions'
                            registers by up to 37 ps at FF (doc/floorplan.rst section
                            6.1)
==========================  ==============================================================
