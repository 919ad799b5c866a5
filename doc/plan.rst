.. ============================================================================
.. plan.rst: precoder specification, arithmetic and pipelines
.. ============================================================================

=====================================
Sandstone-PRC precoder: specification
=====================================

1 Design
========

The precoder serves one cell-free access point with eight antennas and 16 users per
tone. The two users of largest channel energy, the strong pair, get local partial
zero-forcing (PZF). The other 14 get normalized conjugate beamforming (NCB) from the
predicted channels. All users are scaled by the central unit's fractional power
coefficients.

It is built in ASAP7 as the top level ``precoder`` and the hardened partition
``antenna_partition``, placed eight times in a row (P0 to P7, west to east). Each
partition holds one antenna's channels for 137 two-RB groups of 24 tones and precodes
one tone every 8 cycles of ``core_clk`` (1,105.92 MHz, 904.22 ps, nine times the
122.88 Msps sample rate). A 100 MHz carrier at 30 kHz spacing needs one tone every 12
cycles. The top scales the user symbols, sends them to all eight partitions on the same
cycle, distributes channel updates and closes the strong-pair Gram loop.

The ports, transfers, registers and the order of colliding events are given in the
interface specification (doc/interface.rst). The floorplan, power plan, bus plan and
clock plan are given in doc/floorplan.rst. The reference model (model/precoder_model.py)
implements every rule of section 2 bit for bit.

2 Function and arithmetic
=========================

2.1 Precoding
-------------

For antenna m, user k, group g and tone t of group g, the sample is

.. code-block:: text

   x[m,t] = sum over k of  c[m,k,g] * s'[k,t] * 2^qe[k]

where s' is the scaled symbol, qe the user's gain exponent, and c the coefficient:
conj(h[m,k,g]) for an NCB user and the ZF weight w[m,k,g] for a member of the precoding
pair. Every quantity below is an integer. A complex value is a pair (I, Q) and each
operation acts on both parts.

The following helper operations are used throughout.

==================  ==================================================================
Operation           Definition
==================  ==================================================================
``x >> n``          arithmetic shift right, rounding towards minus infinity
``rnd(x, n)``       x for n = 0, else (x + 2^(n-1)) >> n
``sat(x, b)``       x clamped to the b-bit two's complement range
``usat(x, b)``      x clamped to [0, 2^b - 1]
``len(x)``          bits needed for x >= 0 (len(0) = 0, len(1) = 1, len(4) = 3)
==================  ==================================================================

2.2 Formats
-----------

The following table gives the formats. Q1.15 means value = integer / 2^15.

=======================================  ============================================
Quantity                                 Format
=======================================  ============================================
symbol, scaled symbol, channel, weight   16-bit I and Q, Q1.15
eta                                      16-bit unsigned, Q1.15
gain mantissa qm                         16-bit unsigned, Q1.15
gain exponent qe                         4 bits, 0 to 15
output shift                             5 bits, 0 to 31, reset value 15
sample                                   16-bit I and Q
Gram and energy partials                 32-bit fields, two per 64-bit beat
coefficients c1, c2                      16-bit signed mantissas, shift t of 5 bits
=======================================  ============================================

2.3 Symbol scaler
-----------------

For user k with gain (qm, qe), each part of the symbol is scaled as

.. code-block:: text

   s'  = sat(rnd(s * qm, 15), 16)

and qe travels with the scaled symbol. Every gain is (0, 0) until the first gain set is
swapped in.

2.4 Energies, nu and gains
--------------------------

Partition m accumulates, for each user k over the 137 groups of an update, the exact sum
of I^2 + Q^2 of its channel, and reports

.. code-block:: text

   e_m[k] = (sum over g of I^2 + Q^2) >> 8            (32 bits)

The top sums E[k] = sum over m of e_m[k] (35 bits) and reports E[k] >> 3 to the central
unit. The mean energy per group is E * 2^-22 / 137, so nu = sqrt(137) * 2^11 / sqrt(E).
With (u, j) = rsqrt(E) (section 2.7) and the constant K = 47,943 (sqrt(137) * 2^12,
rounded up), nu is kept as (u, j) and the gain of user k is formed as follows.

- A member of the precoding pair: qm = eta[k], qe = 0.
- Any other user with E[k] = 0: qm = 0, qe = 0.
- Any other user: V = eta[k] * K * u, R = 24 + j,
  qe = min(15, max(0, len(V) - R - 16)), qm = usat(rnd(V, R + qe), 16).

2.5 Gram partials
-----------------

With the update pair (a, b) valid, partition m forms for each group, from its own
channels h_a and h_b of that group:

.. code-block:: text

   A_m    = (aI*aI + aQ*aQ) >> 1
   D_m    = (bI*bI + bQ*bQ) >> 1
   Re B_m = (aI*bI + aQ*bQ) >> 1
   Im B_m = (aQ*bI - aI*bQ) >> 1

each a 32-bit field, so B = h_a conj(h_b) and A, D, B are 2^29 times their value.

2.6 Reduce and invert
---------------------

The top sums the eight partials of a group exactly: A, D (34 bits), Re B, Im B (35
bits). It then normalizes them by a common odd shift:

- s is the smallest odd number, at least 1, with max(A, D) < 2^(17+s);
- An = A >> s, Dn = D >> s, Bn = B >> s (each part);
- det = An*Dn - BnI*BnI - BnQ*BnQ.

The group falls back to unit-norm conjugate columns when An = 0, Dn = 0 or
64 * det < An * Dn, that is when det is below 1/64 of A D. Each of the two columns is
then given by an input y and the mantissas X1 (real) and X2 (complex):

=========  ===========================  ==========================
Column     Normal                       Fall-back
=========  ===========================  ==========================
a          y = Dn*det, X1 = Dn,         y = An, X1 = 1, X2 = 0
           X2 = conj(Bn)
b          y = An*det, X1 = An,         y = Dn, X1 = 1, X2 = 0
           X2 = Bn
=========  ===========================  ==========================

A fall-back column whose y is 0 is sent as c1 = c2 = 0, t = 0. Otherwise, with
(u, j) = rsqrt(y):

.. code-block:: text

   P1   = X1 * u,   P2 = X2 * u                    (each part)
   base = 23 + j - (29 - s) / 2
   r0   = max(0, len(max(|P1|, |P2I|, |P2Q|)) - 15)
   t    = min(31, max(0, base - r0))
   c1   = sat(rnd(P1, base - t), 16),   c2 = sat(rnd(P2, base - t), 16)

The column's coefficient is c * 2^-t. In the normal case column a is D r_a and
conj(B) r_a, and column b is A r_b and B r_b, with r_a = 1/sqrt(D det) and
r_b = 1/sqrt(A det). In the fall-back case they are 1/sqrt(A) and 1/sqrt(D).

2.7 Reciprocal square root
--------------------------

rsqrt(y), for an integer y >= 1, gives (u, j) with 1/sqrt(y) close to u * 2^(-23-j) and
u < 2^16. With L = len(y):

.. code-block:: text

   j  = (L - 16) / 2 if L is even, else (L - 15) / 2
   z  = y >> 2j if j >= 0, else y << -2j           (2^14 <= z < 2^16)
   u0 = T[z >> 8]
   q  = z * u0 * u0
   u  = usat((u0 * (3 * 2^46 - q)) >> 47, 16)

The table T holds, for i = 64 to 255,

.. code-block:: text

   T[i] = min(65535, (isqrt(2^48 / (256*i + 128)) + 1) >> 1)

with integer division and isqrt the integer square root rounded down. T[64] = 65,281 and
T[255] = 32,800. One Newton step takes the table's error of about 0.4% to about 2 parts
in 10^5.

2.8 ZF weights
--------------

From a group's two coefficient beats and its own h_a and h_b of that group, each
partition forms

.. code-block:: text

   w_a = sat(rnd(conj(h_a) * c1a - conj(h_b) * c2a, ta), 16)
   w_b = sat(rnd(conj(h_b) * c1b - conj(h_a) * c2b, tb), 16)

with the products and sums exact, and writes the word {w_b, w_a} (w_a in bits 31 to 0)
to row g of its ZF memory. For x = (xI, xQ) and c2 = (cI, cQ),
conj(x) * c2 = (xI*cI + xQ*cQ, xI*cQ - xQ*cI).

2.9 Multiply-accumulate and sample
----------------------------------

For each beat j of a tone, lane 0 takes user 2j and lane 1 user 2j+1. The coefficient c
is w_a from the ZF word of the tone's group if the precoding pair is valid and k = a,
w_b if k = b, and conj(h_k) otherwise. Each product c * s' is exact (33 bits), shifted
left by qe[k] and added exactly into the tone's sum (52 bits). The sample is

.. code-block:: text

   x = sat(rnd(sum, shift), 16)

for each part, with the output shift of the active set. With the reset shift of 15 the
sample has the scale of a Q1.15 symbol. Until the first gain set is swapped in, every
sample is 0 whatever the memories hold, because the symbol bus carries a live bit with
each beat.

3 Memories
==========

Each partition holds six ``fakeram_256x64`` single-port memories (16.72 x 42.0 um, pins
on the left edge in M4) behind the wrapper ``sram_256x64``, 48 in the design. The
memory model is typical-only, so every timing figure that involves a memory is an
estimate.

The channel word of group g and user pair j has address 8g + j (1,096 words). Address
bits [10:8] select the memory and bits [7:0] the row, so channel memories 0 to 3 hold
32 groups each and memory 4 holds groups 128 to 136 in rows 0 to 71. The ZF memory holds
row g = {w_b, w_a} for g = 0 to 136. Only one channel memory is enabled in a cycle for
reading. The ZF memory is read once a tone, at beat 0, and its word is held for the
tone.

A read wins over a write on the same memory in the same cycle (interface section 6.2).
The memory's read port gives an unknown word when it is not enabled, so read data is
taken only in the cycle after an enabled read.

4 Units and pipelines
=====================

4.1 Units
---------

The units are listed in the following table, hardest first.

=======================  ==========  ===========================================================
Unit                     Level       Function
=======================  ==========  ===========================================================
``reduce_invert``        top         Gram sums, normalize, det, fall-back, two columns through one
                                     rsqrt pipeline, coefficient beats; energy request and sum,
                                     nu for 16 users, strong pair, pair beat; loop monitor
``mac_lane``             partition   one lane: coefficient select, complex multiply, exponent
                                     shift, accumulate
``symbol_scaler``        top         gain sets (active and waiting), gain forming, q s for two
                                     users a cycle, set swap at ``sym_first``, symbol framing
``channel_distributor``  top         channel port, beat counting, partition valid, credits,
                                     restart drain, pause during symbols
``cu_port``              top         eta messages in, energy reports out
``bus_station``          top         one pipeline register stage of a top bus, with its reset bit
``ring_node``            both         one node of the register ring, core handshake
``channel_store``        partition   five channel memories, address map, read priority
``update_writer``        partition   channel buffer and writes, energy and Gram accumulators,
                                     partial beats, ZF weight forming and writes
``sample_output``        partition   lane sum, output shift, round, saturate, sample register
=======================  ==========  ===========================================================

Memories, clock gates and synchronizers stand behind the wrappers ``sram_256x64``,
``clock_gate`` (ICGx1 with SE), ``sync_2ff`` and ``reset_sync``.

LANES, the number of ``mac_lane`` instances, sets the partition's size. The port's two
users a beat and one channel word a cycle feed two products a cycle, so LANES = 2 is
the planned value. LANES = 4 would be built only as interleaved lanes with two cycles a
product if the partition were more than 15% under its estimate of 24,000 cells.

4.2 Tone latency
----------------

The tone latency is counted from the clock edge at which the north port register takes
a tone's last beat to the edge at which the sample register of every partition takes
its sample. The stages are listed in the following table.

=====  ===========================================================  ==========
Edge   Register                                                     Level
=====  ===========================================================  ==========
0      north port register                                          top
1      scaler products                                              top
2      scaled symbol, rounded and saturated (bus source)            top
3      bus station (west or east half)                              top
4      partition input register                                     partition
5      memory address and enable; symbol delayed                    partition
6      channel and ZF words registered; symbol delayed              partition
7      partial products                                             partition
8      complex product, shifted by qe                               partition
9      lane accumulate; at beat 7 the tone sum of both lanes        partition
10     output shift, round, saturate: sample register               partition
=====  ===========================================================  ==========

The tone latency is therefore 10 cycles at every port (limit 15), and the spread is 0,
because every partition sees every stage on the same edge.

4.3 Group loop
--------------

The group loop is counted from the edge at which a group's last Gram beat enters the
output register of its partition to the edge at which the group's column-b beat is
registered in all eight partitions. The stages are given in the following table.

======================================================  ======
Stage                                                   Cycles
======================================================  ======
gather wire to the reduce input register                1
last B add and normalizing shift                        1
An Dn, Bn I squared and Bn Q squared                    2
det and fall-back test                                  1
column input y (two halves, one multiplier)             3
rsqrt: normalize, table, Newton step, saturate          4
coefficient products                                    2
leading one, t and shift                                1
round, saturate, format: return register (column a)     1
column b one cycle after column a                       1
return wire to every partition                          1
total (limit 23)                                        18
======================================================  ======

Every 18 by 18 product takes two cycles. The first registers the operand times the
high and the low half of the other operand, and the second adds the two.

The top measures every group's loop and keeps the largest in LOOP_MAX, counting the two
wire cycles, which are fixed by construction.

4.4 Update completion
---------------------

After the last beat of an update, the partitions write their last rows, the last
group's coefficients return, each partition sends its done beat, the top requests and
sums the energies, forms nu for the 16 users through the rsqrt pipeline, chooses the
next pair, sends the pair beat and forms the gains. The interface guarantees completion
within 256 cycles of the last beat when no symbol intervenes.

5 Clocks, resets and modes
==========================

The clocks are listed by mode in the following table. The SDC clock names are the port
names.

==============  =========================  ==========
Clock           func                       shift
==============  =========================  ==========
``core_clk``    904.22 ps                  10 ns
``ring_clk``    10 ns, asynchronous        10 ns
==============  =========================  ==========

Uncertainty is 27 ps for setup and 8 ps for hold, with 5% OCV. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF. Core and ring cross only inside ``ring_node``,
through a four-phase handshake on ``sync_2ff``, bounded by set_max_delay.

Each external reset enters ``reset_sync`` at the west edge, asserted asynchronously, and
leaves it synchronously. The core reset then passes the same bus stations as the
symbols, so every partition leaves reset on the same cycle. Flip-flops use synchronous
reset, because ASAP7's scan flip-flops have none, and datapath registers have no reset.

The synchronizer output resets the port units at the west end directly, so that the
ports take their first transfer at the edge given in interface section 7. The units
away from the ports take it through a register of their own, placed with them. The
registers are listed in the following table, with the first edge at which the units
behind them run, counted from the edge at which the synchronizer output rises.

==========================  ==========================  ==========
Register                    Resets                      First edge
==========================  ==========================  ==========
synchronizer output         scaler, distributor,        1
                            central-unit port, core
                            registers, ring node core
                            side
``bus_reset_n``             partitions, through the     3
                            symbol stations
``station_reset_n``         its own bus station         2
``unit_reset_n``            ``reduce_invert``           2
==========================  ==========================  ==========

A beat taken at the first transfer edge (edge 2) is on the symbol bus at edge 4 and in
the partitions at edge 6, and the first update can start in ``reduce_invert`` at edge 5
at the earliest.

The resets' effects and minimum lengths are given in interface section 7.

The modes are ``func`` and ``shift``. Scan is full, with one chain per clock domain and
segment and no chain crossing clocks (interface section 2.2). Clock gates take
``scan_en`` on SE.

6 Size of each level
====================

After routing, each partition holds 29,110 standard cells and the top 50,748 (R32, the
release run of release 1.3), spare cells included. With eight partitions the chip holds
283,628 placed cells, against the estimate of about 208,000 (24,000 a partition and
16,000 for the top). Memories, the placed partitions, taps and fill are not counted as
cells here, as in the placed-cell figure of the flow. The tables of sections 6.1 to 6.4
are generated from R32 by ``make doc-tables RUN=R32`` (scripts/results_tables.tcl) and
each names its run.

6.1 Planned size
----------------

The planned size of each level is corrected to its count at R32. The following table
gives the corrected sizes beside the estimates that they replace.

=============  ========  =================  ============  ==============
Level          Estimate  Synthesized (R32)  Placed (R32)  Placed against
                                                          estimate
=============  ========  =================  ============  ==============
partition      24,000    26,468             29,110        +21.3%
top            16,000    31,670             50,748        +217.2%
chip, 8 + top  208,000   243,414            283,628       +36.4%
=============  ========  =================  ============  ==============

The partition is over its estimate, so LANES stays 2 (section 4.1). Sections 6.2 and
6.3 break the counts of R32 down by unit. The spare cells (doc/floorplan.rst section
10), 308 in each partition and 560 at the top, are a category of their own and count
in the placed cells: 3,024 of the chip's 283,628.

6.2 Partition
-------------

The partition is synthesized flat, so that the lanes and the update writer can share the
channel words. Its registers, clock gates and memories keep the name of their unit,
while its gates are only numbered, and each numbered gate is counted with the unit that
it feeds (section 6.5). The following table gives the cells of the partition by unit.
Registers include the clock gates.

=======================  ======  =========  =================  ============
Unit                     Logic   Registers  Synthesized (R32)  Routed (R32)
=======================  ======  =========  =================  ============
``update_writer``        11,398  2,188      13,586             13,545
``mac_lane``, lane 0     4,596   408        5,004              4,967
``mac_lane``, lane 1     4,374   408        4,782              4,733
``sample_output``        1,536   144        1,680              1,697
partition module itself  453     283        736                648
``channel_store``        351     3          354                347
``ring_node``            190     61         251                251
ZF memory wrapper        75      0          75                 75
added by the layout                                            2,539
spare cells                                                    308
total                    22,973  3,495      26,468             29,110
=======================  ======  =========  =================  ============

The update writer is about half of the partition. It contains 14 of the 22 multipliers
of 16 by 16 bits in the partition (four energy squares, four Gram products and six ZF
weight products), the energy bank of 640 registers and the channel buffer of eight
64-bit words. Each MAC lane contains four 16 by 16 products, the exponent shift and two
52-bit accumulators. The two lanes are the same RTL, but synthesis sizes each for its
own paths and a gate that feeds both is counted with one of them, so their counts differ
by 222 cells after synthesis.

The layout adds 2,539 cells, 9.6% of the synthesized count: 955 repair buffers, 937
hold buffers, 341 port buffers, 203 clock buffers, 54 cells of rebuilt logic and 49
wire repeaters; the 308 spare cells come on top. The logic of the units falls by 205
cells. The partition is 10.3% over its estimate after synthesis and 21.3% after
routing.

6.3 Top
-------

Synthesis keeps the units of the top whole, so the cells of each unit carry its name.
The following table gives the cells of the top by unit.

==============================  ======  =========  =================  ============
Unit                            Logic   Registers  Synthesized (R32)  Routed (R32)
==============================  ======  =========  =================  ============
``reduce_invert``               13,753  2,947      16,700             16,176
``symbol_scaler``               6,992   1,960      8,952              8,824
``cu_port``                     1,740   1,117      2,857              2,849
``channel_distributor``         1,488   633        2,121              2,117
``bus_station``, every station  357     332        689                688
``ring_node``                   209     62         271                272
``control_registers``           57      11         68                 68
top module itself               4       1          5                  1
``reset_sync``, core            2       2          4                  5
``reset_sync``, ring            1       2          3                  5
added by the layout                                                   19,183
spare cells                                                           560
total                           24,603  7,067      31,670             50,748
==============================  ======  =========  =================  ============

``reduce_invert`` alone is larger than the estimate for the whole top. Its registers
include the energy bank (560, 35 bits for each of 16 users), the gathered Gram beats
(512) and the nu bank (352), beside the operand and half-product registers of its
two-cycle products (section 4.3). Each of its three 18 by 18 multipliers is built as two
18 by 9 halves, and the Newton step of the reciprocal square root adds two more
products. ``symbol_scaler`` keeps three gain tables of 16 users by 20 bits (960
registers, the active, the waiting and the forming set), forms the gains with
multipliers of its own, and
multiplies the I and Q parts of two users a cycle in carry-save form (256 registers of
sum and carry). ``cu_port`` holds a whole eta set (256), the message being assembled
(224) and the energy report (512) in registers, and ``channel_distributor`` a FIFO of
six 69-bit beats (414).

The layout adds 19,183 cells, 60.6% of the synthesized count, and the 560 spare cells
come on top. The nets of the top run along a strip of about 1,000 um, and repair keeps
a tenth of each slew and load limit in hand on them. The following table gives the
added cells after each step.

==============  =========  ==========  ============  ======
Cells (R32)     Placement  Clock tree  Global route  Routed
==============  =========  ==========  ============  ======
repair buffers  8,060      7,984       12,123        12,135
hold buffers    0          40          4,168         4,178
repair logic    436        967         967           967
wire repeaters  1,048      1,035       1,063         1,065
clock tree      0          339         339           339
port buffers    499        499         499           499
spare cells     560        560         560           560
whole top       41,962     42,429      50,724        50,748
==============  =========  ==========  ============  ======

Of the routed cells, 12,135 are repair buffers and 4,178 hold buffers. The repair on
global-route wires adds 8,295 cells, the largest step. Setup repair rebuilds cones of
logic into 967 new cells, and the logic of the units falls by 665 cells. The top is
97.9% over its estimate after synthesis and 217.2% after routing.

6.4 Cell limit
--------------

The locked limits set ``cells`` to twice the estimate of each level: 48,000 for the
partition and 32,000 for the top. The estimates are made before any RTL exists, and a
count moves with the synthesis settings as well as with the design (the partition came
out 17.5% smaller with the clock period doubled), so the ceiling bounds gross growth
and is not a target. No function is added to use the margin, and none is cut to stay
under it. Sign-off compares the synthesized cells of each level, buffers and tie cells
aside, against 1.5 times the setting. The following table gives the figures.

=========  ========  =========  ==============  ========================
Level      Estimate  ``cells``  Sign-off bound  Synthesized, buffers and
                                                ties aside (R32)
=========  ========  =========  ==============  ========================
partition  24,000    48,000     72,000          26,462
top        16,000    32,000     48,000          31,666
=========  ========  =========  ==============  ========================

The count of the top stands at 99.0% of its setting. The spare cells are placed after
synthesis and are not in these counts.

6.5 Counting
------------

The counts are made by scripts/cell_count.tcl, from the DEF of a stage or a synthesized
netlist. Each cell falls in the first category of the following table whose rule it
meets. The placed-cell figure counts every category but blocks, taps and fill, and the
script stops when its total differs from the figure that the flow reported for the same
layout. Spare cells come before every rule by name or master, so that their flops are
not counted as scan flops and their tie cells not as other.

===============  ======================================================  =======
Category         Rule                                                    Placed
                                                                         count
===============  ======================================================  =======
blocks           master is a block (memories, partitions)                no
taps             master of class CORE WELLTAP                            no
fill             master of class CORE SPACER                             no
spares           named spare_c* (spare clusters with their tie cells)    yes
port buffers     named inputN, outputN or port_buffer_*                  yes
clock tree       named clkbuf_*, clkload*, clock_trunk_*,                yes
                 strip_clock_delay_* or memory_clock*
hold buffers     named holdN                                             yes
wire repeaters   named max_lengthN                                       yes
repair buffers   named load_slewN, rebufferN, splitN or wireN            yes
repair logic     named remapN (cones rebuilt by setup repair)            yes
scan flops       master SDFH*, or DFF* before the floorplan              yes
clock gates      master ICG*                                             yes
logic            named with a module path, or only numbered (_123_)      yes
other            none of the above, or a numbered gate that feeds no     yes
                 named cell
===============  ======================================================  =======

The unit of a logic cell is the first part of its name. A numbered gate goes to the unit
of the nearest named register, clock gate or memory that it feeds through other numbered
gates and added buffers, and to the own logic of the level where it feeds only outputs
or partitions. Where a gate feeds several units at the same depth, it goes to the first
one found. No cell fell in other at R32.
