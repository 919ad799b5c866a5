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
targets or come from the routed block (run R13), as each row says; the block's
sign-off status is given in the README.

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

4 Resets
========

The first transfer that a port takes after a reset is the one at the third rising edge
of its clock after the edge at which the reset pin is seen high (interface section 7).
The symbol port and the ring input have no ready, so the fronthaul engine and the ring
master must wait for that edge. ``core_rst_n`` must stay low for at least 64
``core_clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at least 4
``ring_clk`` cycles and 8 ``core_clk`` cycles.

5 Power
=======

The block uses M1 to M7 for signals and M8 and M9 for power. The partitions use M1 to
M6. The static IR drop limit of 3% per rail is shared: 0.5% inside a partition and 2.5%
at the top. The top is fed at bumps on a 60 um grid for each rail, VDD at x = 30 +
60i, y = 27 + 60j um and VSS half a pitch east, each feeding the M9 straps under its
16 um pad; the flow writes the feed points for sign-off
(build/flow/precoder/power_sources.toml). The package must provide those bumps.
Each memory is taken as 2.5 mW, an estimate.

6 Views and status
==================

``make handoff``, run after ``make signoff``, writes the hand-off views of both levels
into build/handoff/<level>/. They are listed in the following table, with how each is
made and what it was checked against. No view is committed.

==========================  ====================================  ===================================
View                        Made by                               Checked against
==========================  ====================================  ===================================
<level>.gds                 the GDS merge of the routed level;    sign-off's DRC and LVS (R15); the
                            the top holds the partition's         memories are empty boxes
<level>.v, <level>_power.v  the routed database                   sign-off's equivalence and gate
                                                                  simulation (R15)
<level>_SS/TT/FF.spef       sign-off's extraction, one rule set   sign-off's timing (R15)
                            for all corners
<level>.lef                 abstract of the routed database       the top's placement and sign-off
                                                                  read the partition's (R15); the
                                                                  top's was not read by any tool
<level>_slow/typical/       timing model, one session a corner,   the partition's models are the
fast.lib                    on the flow's extraction              views that the top was built and
                                                                  signed off with (R15); the top's
                                                                  were not compared with flat timing
<level>_func/shift.sdc      the constraints of each mode as one   not read back
                            timer reads them after the tree
==========================  ====================================  ===================================

The top's timing models count the driving cell of the clock ports (BUFx4) into every
arc, and both levels' models rest on the flow's extraction, which reads the long clock
wires about 30 ps earlier than sign-off's. The memory model is typical-only, so every
timing figure that involves a memory is an estimate, with the memory's arcs derated by
10% early and late in the constraints.
