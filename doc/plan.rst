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
rounded), nu is kept as (u, j) and the gain of user k is formed as follows.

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

After routing, each partition holds 28,262 standard cells and the top 46,596 (R15).
With eight partitions the chip holds 272,692 placed cells, against the estimate of
about 208,000 (24,000 a partition and 16,000 for the top). Memories, the placed
partitions, taps and fill are not counted as cells here, as in the placed-cell figure
of the flow.

6.1 Planned size
----------------

The planned size of each level is corrected to its count at R15. The following table
gives the corrected sizes beside the estimates that they replace.

==================  ==========  =================  ============  ===============
Level               Estimate    Synthesized (R15)  Placed (R15)  Placed against
                                                                 estimate
==================  ==========  =================  ============  ===============
partition           24,000      25,440             28,262        +17.8%
top                 16,000      30,858             46,596        +191.2%
chip, 8 + top       208,000     234,378            272,692       +31.1%
==================  ==========  =================  ============  ===============

The partition is over its estimate, so LANES stays 2 (section 4.1). Sections 6.2 and
6.3 break the counts of R13 down by unit; the routed counts of R15 are broken down in
runs/r15_closing.rst. Between the two runs the top lost 7,093 cells, mostly hold and
repair buffers, when hold repair moved to global-route wires and the clock trunk was
designed.

6.2 Partition
-------------

The partition is synthesized flat, so that the lanes and the update writer can share the
channel words. Its registers, clock gates and memories keep the name of their unit,
while its gates are only numbered, and each numbered gate is counted with the unit that
it feeds (section 6.5). The following table gives the cells of the partition by unit.
Registers include the clock gates.

============================  ========  ==========  =================  ============
Unit                          Logic     Registers   Synthesized (R13)  Routed (R13)
============================  ========  ==========  =================  ============
``update_writer``             11,184    2,188       13,372             13,419
``mac_lane``, lane 0          4,234     408         4,642              4,629
``mac_lane``, lane 1          3,945     408         4,353              4,340
``sample_output``             1,508     144         1,652              1,654
partition module itself       449       283         732                659
``channel_store``             357       3           360                350
``ring_node``                 190       61          251                256
ZF memory wrapper             78        0           78                 73
added by the layout                                                    2,626
total                         21,945    3,495       25,440             28,006
============================  ========  ==========  =================  ============

The update writer is over half of the partition. It contains 14 of the 22 multipliers of
16 by 16 bits in the partition (four energy squares, four Gram products and six ZF
weight products), the energy bank of 640 registers and the channel buffer of eight
64-bit words. Each MAC lane contains four 16 by 16 products, the exponent shift and two
52-bit accumulators. The two lanes are the same RTL, but synthesis sizes each for its
own paths and a gate that feeds both is counted with one of them, so their counts differ
by 289 cells.

The layout adds 2,626 cells, 10.3% of the synthesized count: 1,148 hold buffers, 948
repair buffers, 341 port buffers, 153 clock buffers and 36 wire repeaters. The logic of
the units falls by 60 cells. The partition is 6.0% over its estimate after synthesis and
16.7% after routing.

6.3 Top
-------

Synthesis keeps the units of the top whole, so the cells of each unit carry its name.
The following table gives the cells of the top by unit.

============================  ========  ==========  =================  ============
Unit                          Logic     Registers   Synthesized (R13)  Routed (R13)
============================  ========  ==========  =================  ============
``reduce_invert``             13,437    2,947       16,384             15,910
``symbol_scaler``             6,796     1,659       8,455              7,927
``cu_port``                   1,738     1,117       2,855              2,855
``channel_distributor``       1,465     635         2,100              2,096
``bus_station``, six          357       332         689                689
``ring_node``                 203       62          265                268
``control_registers``         57        11          68                 68
``reset_sync``, two           3         4           7                  9
top module itself             5         1           6                  1
added by the layout                                                    23,866
total                         24,061    6,768       30,829             53,689
============================  ========  ==========  =================  ============

``reduce_invert`` alone is larger than the estimate for the whole top. Its registers
include the energy bank (560, 35 bits for each of 16 users), the gathered Gram beats
(512) and the nu bank (352), beside the operand and half-product registers of its
two-cycle products (section 4.3). Each of its three 18 by 18 multipliers is built as two
18 by 9 halves, and the Newton step of the reciprocal square root adds two more
products. ``symbol_scaler`` keeps two gain tables of 16 users by 20 bits (640 registers,
the active and the waiting set), forms the gains with multipliers of its own, and
multiplies the I and Q parts of two users a cycle in carry-save form (256 registers of
sum and carry). ``cu_port`` holds a whole eta set (256), the message being assembled
(224) and the energy report (512) in registers, and ``channel_distributor`` a FIFO of
six 69-bit beats (414).

The layout adds 23,866 cells, 77.4% of the synthesized count. The nets of the top run
along a strip of about 1,000 um, and repair keeps a tenth of each slew and load limit in
hand on them. The following table gives the added cells after each step.

==================  =========  ==========  ============  ======
Cells (R13)         Placement  Clock tree  Global route  Routed
==================  =========  ==========  ============  ======
repair buffers      9,269      7,933       15,076        15,088
hold buffers        0          2,284       5,020         5,020
repair logic        586        586         1,704         1,704
wire repeaters      1,155      938         1,030         1,030
clock tree          0          525         525           525
port buffers        499        499         499           499
whole top           41,942     43,198      53,677        53,689
==================  =========  ==========  ============  ======

Of the routed repair buffers, 8,536 were added for slew and load and 6,552 for setup.
The repair on global-route wires adds 10,479 cells, the largest step. Setup repair
rebuilds cones of logic into 1,704 new cells, and the logic of the units falls by 1,006
cells. The top is 92.7% over its estimate after synthesis and 235.6% after routing.

6.4 Cell limit
--------------

The locked limits set ``cells`` to twice the estimate of each level: 48,000 for the
partition and 32,000 for the top. The estimates are made before any RTL exists, and a
count moves with the synthesis settings as well as with the design (the partition came
out 17.5% smaller with the clock period doubled), so the ceiling bounds gross growth
and is not a target. No
function is added to use the margin, and none is cut to stay under it. Sign-off compares
the synthesized cells of each level, buffers and tie cells aside, against 1.5 times the
setting. The following table gives the figures.

===========  ==========  ==========  ===============  ===============================
Level        Estimate    ``cells``   Sign-off bound   Synthesized, buffers and ties
                                                      aside (R13)
===========  ==========  ==========  ===============  ===============================
partition    24,000      48,000      72,000           25,434
top          16,000      32,000      48,000           30,825
===========  ==========  ==========  ===============  ===============================

The count of the top stands at 96% of its setting.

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
one found. No cell fell in other at R13.
