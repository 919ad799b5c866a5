.. ============================================================================
.. r17_flat.rst: flat timing across both levels closed
.. ============================================================================

==============================================
R17: flat timing across both levels, closed
==============================================

In R15 and R16 every sign-off check of both levels passed, and the project's flat
timing check (check-flat) failed on the same layouts. R17 found two causes, one in the
check's port reference and one in the top's last repair, and fixed both. The flow ran
with ``make all`` from the tree of commit 2367aab with the flat check's reference of
the next commit, build/ empty. The partition's layout is equal to R16's, file for file,
and only the top's ECO stage changed its result. Sign-off's timing checks were run on
the new top (``--only timing``), and the own checks with ``make -k checks``.

1 Misses
========

check-flat gave the following lines on R16's layouts::

    flat_timing: func  setup SS  WNS      -3.5 ps  TNS       -3.5 ps       1 violating endpoints
    flat_timing: func  hold  FF  WNS     -25.8 ps  TNS     -425.5 ps      27 violating endpoints

The worst hold path ran from a north output register to its port, against a
reference register inside a partition::

      395.0  395.0   clock network delay (propagated)
             395.0 ^ u_cu_port.cu_out_data[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      ...
             454.2   data arrival time
      472.0  472.0   clock network delay (propagated)
             480.0 ^ u_partition_4/u_update_writer.gram_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_SL)
      -25.8   slack (VIOLATED)

The setup miss was the top's own worst path, ``u_reduce_invert.energy_bank[550]`` to
``u_reduce_invert.root_input[25]``. Sign-off's run of the top, with the partitions'
timing views, read the same endpoint at +5.8 ps.

2 Diagnosis
===========

The port delays count from the register nearest the mean clock arrival. The top's
flow and sign-off take the partitions as macros, so the mean is over the top's own
registers, and sign-off chose ``u_cu_port.assembly[139]`` at SS and
``u_station_symbol_west.data_out[0]`` at FF. Linked flat, the partitions' registers
joined the mean and outnumbered the top's, so the reference moved into a partition.
The means on R16's layouts are given in the following table.

=======  =================================  =========================
Corner   Mean over every register (ps)      Mean over the top's (ps)
=======  =================================  =========================
SS       650.6                              643.1
TT       518.4                              503.1
FF       442.0                              422.5
=======  =================================  =========================

No port budget names the later arrival, so the hold misses were the check's. With
sign-off's FF reference register put in by hand, the same flat session read hold
+7.3 ps at FF, and every ``cu_out_data`` output passed.

The setup path read 9.3 ps worse flat than in sign-off's run. The top alone (its
DEF, SS parasitics and ``func.sdc``) gives the same -3.5 ps in the flat check's timer
and +7.7 ps in the timer that sign-off runs, so the partitions are not the cause. The
gap is one arc, ``u_reduce_invert._16674_`` (OA332x1_ASAP7_75t_SL), at 93.7 ps against
83.0 ps with the same input slew (28 ps) and load (1.2 fF). The path's margin was small
because the ECO stage repaired setup to 0 on the flow's extraction (+2.7 ps after its
round).

3 Fixes
=======

- scripts/flat_load.tcl gives the top's reference register to constraints/precoder/
  ports.sdc: the top register nearest the top registers' mean at every corner, with
  clock gates and memories left out. Sign-off and the flow still use the command's own
  choice. The registers that sign-off chose at SS, TT and FF stand within 0.5 ps of
  the flat means of the top's registers. The log names the register, which is
  ``u_station_credit_west.data_out[2]`` on R16's layouts and
  ``u_symbol_scaler.bus_data[51]`` on R17's, each 0.6 ps from the means at worst, over
  6,711 registers.
- The top's ECO stage repairs setup on extracted wires with a 15 ps margin
  (flow/precoder/setup.tcl), which covers the two timers' difference on such arcs.
  The round resized cells only, and the cell count stayed at 46,596.

4 Results
=========

The figures before and after are given in the following table.

=====================================  =============  =============
Figure                                 R16            R17
=====================================  =============  =============
top setup, flow after the ECO round    +2.7 ps        +17.3 ps
top setup, sign-off (func, SS)         +5.8 ps        +19.7 ps
top hold, sign-off (func, FF)          +7.3 ps        +7.3 ps
top routed cells                       46,596         46,596
flat setup WNS (func, SS)              -3.5 ps        +9.9 ps
flat hold WNS (SS)                     +19.5 ps       +23.5 ps
flat hold WNS (FF)                     -25.8 ps       +7.3 ps
flat violating endpoints               28             0
check-port-skew, SS mean and skew      648.6, 17.7    648.6, 17.7
=====================================  =============  =============

Every own check passed on R17 (``make -k checks``), and test-check-flat still fails
on its bad input (setup WNS -363.1 ps with 400 ps of uncertainty). signoff/pending
holds no item. The top's whole sign-off run on this layout then ended SIGNOFF PASS
(29 checks, with power 358.9 mW and IR drop 1.52% as in R15), and
runs/precoder_timing.txt holds the flat check's lines. The release run from a fresh clone
is R19 (R18 was cut short, see runs.rst).

The reference is one register, so the timer derates its clock path by 5% and credits
reconvergence only on the tree that it shares with a launch. The flat slacks of the
sample ports are therefore 85 to 90 ps under those of sign-off's top run (setup 251
against 335 ps, hold 56 against 148 ps at SS), which is pessimistic. The bus plan's
sample legs move with the reference (doc/floorplan.rst section 5.1).
