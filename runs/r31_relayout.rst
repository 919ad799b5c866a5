.. ============================================================================
.. r31_relayout.rst: both levels laid out anew from the mended RTL
.. ============================================================================

=============================================
R31: both levels laid out from the mended RTL
=============================================

Two defects of the top's RTL were mended in commits d0ad457 (``symbol_scaler``: a
waiting gain set was dropped when the next set began to form) and 633a793
(``channel_distributor``: the channel port took beats in the two cycles after
``chan_ready`` fell). The first mend adds a forming table of 320 registers and a clock
gate. The top's 41 spare clusters hold 82 spare flops, so the change cannot be made in
metal, and both levels were laid out anew.

``make all THREADS=8`` ran on a fresh clone of df2ad2b with build/ empty. The
checkout was then brought to 6274588, which changes only the testbench (runs
``update_edges`` and ``update_pause``), and ``make signoff-partition`` ran with
``SIGNOFF_FLAGS=--release``, followed by ``signoff run signoff/precoder.toml --record``
and ``make check-flat check-port-skew flat-budgets test-check-flat``.

1 Verdicts
==========

=====================  ===========================================================
Check                  Verdict
=====================  ===========================================================
antenna_partition      SIGNOFF PASS under ``--release``, 29 checks, record 19 of 19
                       (the figures of R30)
precoder               SIGNOFF PASS with ``--record``, 29 checks (record not
                       judged while recording)
check-flat             PASS, setup +18.3 ps (func, SS), hold +9.2 ps (func, FF),
                       memory derate 0.90 and 1.10
check-port-skew        PASS, SS 642.0 ps mean (625.7 to 662.3), TT 509.0 ps (493.6
                       to 526.2), FF 432.9 ps (418.6 to 447.8), 465 port registers
flat-budgets           PASS, 36 lines at every instance, worst +21.4 ps
                       (``$ring_outputs`` output -min, func, FF)
test-check-flat        PASS: the session with the top's ports.sdc as the memory's
                       constraints stopped with "no early and late memory derate"
=====================  ===========================================================

A first sign-off of the partition, at df2ad2b, failed bench, coverage, mutants and
gatesim on run ``update_pause`` alone, whose channel engine still used ``chan_ready``
one cycle late::

    fail run/test=update_pause: BENCH FAIL, after: ERROR 39687.860 ns: report 0 word 0:
    expected e10101a3 got e101015c

Its other 25 checks passed with R30's figures. Commit 6274588 gave the run an engine
that holds each beat until ``chan_ready``, and the second sign-off above passed.

2 The top before and after
==========================

The top's sign-off figures are given in the following table against R30's, with the
partition's unchanged beside them.

===================================  ===================  ===================  ===================
Figure                               precoder, R30        precoder, R31        partition, R31
===================================  ===================  ===================  ===================
setup slack, SS                      +37.25 ps            +43.57 ps            +16.58 ps
hold slack, FF                       +3.63 ps             +9.22 ps             +9.22 ps
synthesized cells                    31,222               31,670               26,468
registers                            -                    7,058                3,475
placed cells                         48,528               50,748               29,110
cell area                            6,652.8 um2          7,033.5 um2          4,134.7 um2
utilization                          80.9%                81.2%                52.8%
wire length                          856,227 um           838,510 um           175,368 um
power of the workload (estimate)     360.96 mW            361.05 mW            43.10 mW
static IR drop (estimate)            1.53%                1.53%                0.33%
mutants, all and control draw        27 and 16 of 30, 20  28 and 16 of 30, 20  30 and 17 of 30, 20
===================================  ===================  ===================  ===================

The forming table's registers are clocked only while a set forms, so the workload's
power rose by 0.09 mW. Synthesis gave 448 more cells and the routed top 2,220 more.
At the clock tree stage the flow's repair met a setup miss of -16.6 ps on its own
extraction and raised the SLVT share from 11.8% to 27.0%, where the flow's rule stops
it (limit 28%); R30's stage reports were not kept, so the stage at which R30's top
grew is not known.

The flow's own extraction read the routed top far worse than sign-off does::

    [INFO RCX-0910] Routed: setup slack -13.493, total -1679.326, hold slack -42.824, pins at or over limits 9.
    [INFO RCX-0911] Round 1 kept: setup slack -13.503, total -1680.485, hold slack -42.821, pins at or over limits 0.

Its worst setup paths end at ``sample6_data`` and ``sample7_data`` and its worst hold
paths at ``sample2_data``, all outputs whose delay counts from a reference register
of the top. The flow times them with both corners in one session, and sign-off, one
corner a session, gives +43.6 ps and +9.2 ps. The router's figure was not used to
judge the layout.

3 Flat timing with the memory derate
====================================

The flat session now applies the partition's memory derate (0.90 early, 1.10 late) to
the memories of every corner::

    flat_load: memory derate early 0.90, late 1.10 on fakeram_256x64 in 3 libraries, from constraints/antenna_partition/ports.sdc
    check-flat: PASS, setup WNS 18.3 ps (func SS), hold WNS 9.2 ps (func FF)

R30's check-flat, on its layouts with the memories at 5%, gave +18.3 ps and +3.6 ps.
R31's worst flat setup path runs inside P0's Gram partials from a register to a
register and passes no memory, so the derate does not move it. flat-budgets gave a worst budget slack of +21.4 ps (R30 +2.4 ps, on the top of
R30), with no line overrun at any instance.

4 Not run
=========

R31 ran no ``make -k checks`` beyond the three above, no equivalence proofs and no
hand-off; R32, the release run, ran them on the same committed inputs.
