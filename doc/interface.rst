.. ============================================================================
.. interface.rst: ports, transfers and registers of the precoder
.. ============================================================================

==================================
Sandstone-PRC precoder: interfaces
==================================

1 Design
========

The precoder takes user symbols and channel updates from the fronthaul engine on its
north edge, takes power coefficients from the central unit, and sends one precoded
sample stream to each of eight antenna chains on its south edge. All data ports are
synchronous to ``core_clk``. Registers are reached through a daisy-chained byte ring
on ``ring_clk``. Every input and output port is registered next to its pin, except
``cu_out_ready`` (section 3.4).

All numbers are two's complement with I in the low half of a complex word. Bit 0 is the
least significant bit. A beat is one rising edge of ``core_clk`` at which a valid input
is high (and, where a ready exists, ready is high).

2 Ports
=======

The top-level ports are listed in the following table. Direction is seen from the
precoder.

==========================  =====  ======  ========  ==========================================
Port                        Dir    Width   Clock     Edge
==========================  =====  ======  ========  ==========================================
``core_clk``                in     1                 west
``ring_clk``                in     1                 west
``core_rst_n``              in     1       async     west
``ring_rst_n``              in     1       async     west
``sym_valid``               in     1       core      north, west quarter
``sym_first``               in     1       core      north, west quarter
``sym_data``                in     64      core      north, west quarter
``chan_valid``              in     1       core      north, west quarter
``chan_first``              in     1       core      north, west quarter
``chan_data``               in     64      core      north, west quarter
``chan_ready``              out    1       core      north, west quarter
``cu_in_valid``             in     1       core      north, west quarter
``cu_in_data``              in     32      core      north, west quarter
``cu_in_ready``             out    1       core      north, west quarter
``cu_out_valid``            out    1       core      north, west quarter
``cu_out_data``             out    32      core      north, west quarter
``cu_out_ready``            in     1       core      north, west quarter
``sample<p>_valid``         out    1       core      south, under partition p (p = 0 to 7)
``sample<p>_data``          out    32      core      south, under partition p
``ring_in_valid``           in     1       ring      west
``ring_in_data``            in     8       ring      west
``ring_out_valid``          out    1       ring      east
``ring_out_data``           out    8       ring      east
``scan_en``                 in     1       static    west
``scan_in``                 in     7       both      west
``scan_out``                out    7       both      east
==========================  =====  ======  ========  ==========================================

2.1 North pin order
-------------------

The north-edge pins follow the fronthaul engine's pin order, which
flow/precoder/setup.tcl holds as one table that the floorplan script reads and the
floorplan check holds the placed pins to. Counting from the west end, each bus from
bit 0 upwards, the pins stand at a pitch of 0.576 um (12 tracks of the 0.048 um M5
grid) on the north edge. Their places are given in the following table.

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

2.2 Scan chains
---------------

Scan chains are listed in the following table. Partition chains run through the
partitions P0 to P7 in that order. Scan ports carry ``core_clk`` or ``ring_clk`` data
according to their chain, and shift at 100 MHz with ``scan_en`` high.

=====  ==========  ==========================================
Chain  Clock       Contents
=====  ==========  ==========================================
0-3    core_clk    partition core registers, four chains
4      ring_clk    partition ring-node registers
5      core_clk    top-level core registers
6      ring_clk    top-level ring-node registers
=====  ==========  ==========================================

3 Transfers
===========

3.1 User symbols
----------------

A tone is eight beats, user pairs 0 to 7 in order. Beat j carries user 2j in
``sym_data[31:0]`` and user 2j+1 in ``sym_data[63:32]``, each as 16-bit I in the low half
and 16-bit Q in the high half, Q1.15. ``sym_valid`` may drop between beats. The port has
no ready and never stalls the engine.

``sym_first`` marks beat 0 of tone 0 of an OFDM symbol. A symbol is 3,276 tones, and tone
t belongs to group t / 24 (integer division). Tones may come at most once every 8 cycles
counted from beat 0 to beat 0.

A framing error is a ``sym_first`` on a beat other than beat 0, or a beat after tone 3,275
without ``sym_first``. A ``sym_first`` on a beat other than beat 0 is dropped with its
beat. After a framing error, and after reset, beats are dropped until the next
``sym_first``. A framing error sets STATUS bit 1. Beats dropped after reset or after a
framing error set no STATUS bit, so one error sets its bit once.

3.2 Channel updates
-------------------

An update is 8,768 beats in the order group (0 to 136), antenna (0 to 7), user pair
(0 to 7), with ``chan_first`` on its first beat. Each beat carries two users' channels in
the symbol format. A beat transfers when ``chan_valid`` and ``chan_ready`` are both high.
``chan_ready`` is registered, and no beat is taken at an edge at which it is low.

``chan_ready`` is low:

- during and after a core reset, until the first update after reset may start;
- from a ``sym_first`` taken at the symbol port until the last beat of that symbol's
  tone 3,275, or until a framing error ends the symbol (the update pauses and continues
  in the next gap);
- after an update's last beat, until the strong pair chosen from it is registered in all
  eight partitions;
- while a restarting ``chan_first`` is held (section 6.4);
- while the port's buffers are full.

After reset, and after a framing error, beats are dropped until ``chan_first``. A beat
after beat 8,767 without ``chan_first`` is a framing error and sets STATUS bit 2. Beats
dropped after reset or after a framing error set no STATUS bit. A ``chan_first`` in
mid-update restarts the update (section 6.4).

3.3 Central unit in
-------------------

A message is a header word followed by its data words, each a beat of
``cu_in_valid`` and ``cu_in_ready``. The only message is the coefficient set.

=======  ====================================================================
Word     Contents
=======  ====================================================================
0        header: ``[31:24]`` = 0xC1, ``[23:0]`` ignored
1 to 8   word i: eta of user 2(i-1) in ``[15:0]``, of user 2(i-1)+1 in ``[31:16]``
=======  ====================================================================

eta is unsigned Q1.15. Only ``[31:24]`` of the header is checked. A word that should be a
header and isn't 0xC1 is dropped and sets STATUS bit 3. ``cu_in_ready`` is low during
core reset and while a complete set waits to be swapped in at a ``sym_first`` (section
6.3).

3.4 Central unit out
--------------------

After each completed update the precoder sends an energy report of 17 words, each a beat
of ``cu_out_valid`` and ``cu_out_ready``. ``cu_out_valid`` stays high and the word stays
unchanged until the beat.

=======  ====================================================================
Word     Contents
=======  ====================================================================
0        header: ``[31:24]`` = 0xE1, ``[23:16]`` = completed update count
         (modulo 256), ``[8]`` pair valid, ``[7:4]`` user b, ``[3:0]`` user a
1 to 16  word k+1: ``E[k] >> 3`` of user k (plan section 2.4)
=======  ====================================================================

The pair in ``[8:0]`` is the strong pair chosen from this update's energies, which the
next update uses (section 6.5). It is not the pair of the set that this update forms.

``cu_out_ready`` is the only input that is not registered at its pin: it enables the
output word register directly, because a registered copy would acknowledge each word a
cycle late. A report is loaded when the update's energies are summed and its next pair
is registered. If the previous report has not been sent in full by then, the new report
is dropped and STATUS bit 4 is set. The update's gains are formed about 22 cycles after
the report is loaded, so a ``sym_first`` just after the report's header can still swap
in the set before. The engine knows that a symbol gets the update by the rule of section
6.4: a ``sym_first`` taken 256 or more cycles after the update's last beat.

3.5 Samples
-----------

Each antenna p has ``sample<p>_valid`` and ``sample<p>_data`` (16-bit I in ``[15:0]``,
16-bit Q in ``[31:16]``). ``sample<p>_valid`` is high for one cycle for each tone, and
``sample<p>_data`` holds until the next tone. All eight ports give the same tone on the
same cycle, exactly 10 cycles after the north port takes the tone's last beat.

3.6 Register ring
-----------------

The ring carries frames of four bytes, each a beat of ``ring_in_valid`` (no ready). It
passes the top-level node (node 0) and then the partitions P0 to P7 (nodes 1 to 8) and
leaves at ``ring_out``. The master sends a new frame only after the previous one has
come out of ``ring_out``. Bytes of a frame may have gaps between them on the input.

=====  ===========================================================================
Byte   Contents
=====  ===========================================================================
0      ``[7]`` done, ``[6:0]`` hop count: the node addressed is the one reached
       with hop count 0
1      ``[7]`` write, ``[6:0]`` register address
2      data: write data, or read data in the response
3      code: 0 as sent; 1 done, 2 core in reset, 3 no such register
=====  ===========================================================================

A node forwards a frame whose done bit is set unchanged, and a frame whose hop count is
not 0 with the hop count less one. The addressed node makes the access and sends the
frame on with done set, hop count 0, byte 2 holding the register's value after the
access, and byte 3 the code. With code 2 or 3, byte 2 leaves as it came in. A frame that
leaves with done clear addressed no node. Each node adds at least one ``ring_clk``
cycle; an addressed node adds the core handshake (section 6.6).

4 Registers
===========

Registers are eight bits wide. Register 0 of each node is a constant read in the ring
domain and answered even while the core is in reset. All others are in the core domain.
"W1C" bits are set by hardware and cleared by writing 1.

The top-level node has the registers in the following table.

=======  ===========  ======  ==========  ==================================================
Addr     Name         Access  Reset       Contents
=======  ===========  ======  ==========  ==================================================
0x00     ID           R       0x50        node kind: top level
0x01     CONTROL      RW      0x0F        ``[4:0]`` output shift, taken at the next
                                          ``sym_first``; ``[7:5]`` read as 0
0x02     STATUS       W1C     0x00        ``[0]`` symbol started during an update,
                                          ``[1]`` symbol framing error,
                                          ``[2]`` channel framing error,
                                          ``[3]`` central-unit message error,
                                          ``[4]`` energy report dropped
0x03     LOOP_MAX     R       0x00        longest group loop seen, in cycles; a write
                                          clears it
0x04     UPDATES      R       0x00        completed updates, modulo 256
0x05     GAIN_STATE   R       0x00        ``[0]`` gains live, ``[1]`` set waiting for
                                          ``sym_first``, ``[2]`` eta set received,
                                          ``[3]`` update completed; bits 0, 2 and 3
                                          are set by the first swap, eta set and
                                          completed update after reset and stay set
                                          until reset
=======  ===========  ======  ==========  ==================================================

Each partition node has the registers in the following table.

=======  ===========  ======  ==========  ==================================================
Addr     Name         Access  Reset       Contents
=======  ===========  ======  ==========  ==================================================
0x00     ID           R       0xA0        node kind: antenna partition
0x01     STATUS       W1C     0x00        ``[0]`` channel write held by a read,
                                          ``[1]`` ZF write held by a read
=======  ===========  ======  ==========  ==================================================

An access to any other address answers code 3 and changes nothing. While the core is in
reset, an access to any address but 0 answers code 2. A STATUS bit that hardware sets in
the same cycle as a write clears it stays set. A group loop that ends in the cycle in
which a LOOP_MAX write takes effect is not counted. A write to a read-only register
answers code 1 and changes nothing.

5 Timing at the ports
=====================

The port budgets of the fronthaul engine and the central unit are given in the
following table, against the core clock at the port registers.

=====================================  ============  =============
Ports                                  Input delay   Output delay
=====================================  ============  =============
``sym_*``, ``chan_*``                  400 ps        320 ps
``cu_in_*``, ``cu_out_*``              450 ps        320 ps
``sample*``                                          320 ps
``ring_*``                             4 ns          4 ns
=====================================  ============  =============

6 Order and collisions
======================

6.1 Tone latency and throughput
-------------------------------

One tone is precoded every 8 cycles when the engine sends at full rate. The sample of a
tone appears at every south port exactly 10 cycles after the north port takes the tone's
last beat.

The engine sends each symbol at full rate, a tone every 8 cycles. ``chan_ready`` is low
for a whole symbol (section 3.2), so an update fits between two symbols only at that
rate. At the carrier's average rate of a tone every 12 cycles only about 140 beats would
move in each symbol period, and an update would need about 63 symbol periods.

6.2 Channel memory: read against write
--------------------------------------

Each partition reads its channel memories and its ZF memory for every symbol beat. An
update's channel writes and ZF writes use the same single-port memories. A read and a
write that meet on one memory in one cycle: the read wins, and the write waits in the
partition's channel buffer (channel) or ZF write register (ZF) and sets the partition's
STATUS bit 0 or 1. The write is made in the next cycle that has no read of that memory.
No write is lost: the channel port stops through credits when the buffer is full.

6.3 Gain set, pair and output shift
-----------------------------------

The gains, the precoding pair and the output shift are one set, swapped in together at a
``sym_first`` and used by every beat from that one to the end of the symbol. A symbol is
never precoded with two sets.

A new set is formed when a complete eta set has arrived or an update has completed, from
the newest eta set and the newest completed update. After reset no set is formed, every
gain is zero and ``cu_in_ready`` stays high until both an eta set and an update have
completed. A set that is still being formed at a ``sym_first`` waits for the next one. From the
moment the top requests an update's energies until that update completes, no set is
formed: an eta set that completes in that window, and a set being formed when it opens,
are formed again at the update's completion, so no set mixes two updates' nu values.
While a formed set waits, ``cu_in_ready`` is low. A second update that completes before
the swap replaces the waiting set. A set formed from a new eta set alone waits for a
``sym_first`` within 32 cycles of the beat of the message's last word, unless another eta
set completes within those 32 cycles, which restarts the forming with the newer set, or
that beat falls in the window above.

The pair of a set is the one with which the completed update's Gram sums and ZF rows
were computed, which is the strong pair chosen by the update before it (section 6.4).
Only that pair has ZF rows to match. Partial zero-forcing therefore follows the strong
pair one update late. After reset no user is precoded by partial zero-forcing until the
second update has completed, and after the strong pair changes, the old pair keeps
partial zero-forcing, computed from the new channels, for one more update.

The output shift written to CONTROL is taken into the set at the next ``sym_first``.

6.4 Updates
-----------

An update is complete when every partition has written all its channel rows and ZF rows,
the energies are summed, the gains of the next set are formed, and the next strong pair
is registered in all eight partitions. A ``sym_first`` taken 256 or more cycles after
the update's last beat, with no symbol in between, swaps in a set that holds that update.

Back-to-back updates are allowed: after an update's last beat, ``chan_ready`` stays low
until the pair chosen from it is registered in every partition, so the next update's
Gram sums use that pair from its first beat.

An update that is paused by a ``sym_first`` continues after the symbol's tone 3,275.
The symbol is precoded with the last swapped-in set, from what the memories hold at each
read, and sets STATUS bit 0.

A ``chan_first`` in mid-update restarts the update. The port holds that beat, with
``chan_ready`` low, until every buffered beat of the abandoned update has been written
and the group loop has drained, and then passes it on. The partitions and the top
discard the abandoned update's partial Gram sums, energies and counts; its written rows
stay until overwritten. The pair used is the one that the abandoned update started with.

6.5 Strong pair
---------------

The strong pair of an update is chosen when its energies are summed: the two users of
largest energy E[k] among those with E[k] > 0, ties to the lower user number, user a
being the larger. If fewer than two users have E[k] > 0 there is no pair, and every user
is precoded by normalized conjugate beamforming. After reset there is no pair.

6.6 Ring to core handshake
--------------------------

A ring node reaches the core registers through a four-phase handshake: request raised
in the ring domain, acknowledge raised in the core domain after the access, request
dropped, acknowledge dropped. Each side samples the other through two flip-flops. After
a core reset, the core side ignores the request until it has seen it low once. After a
ring reset, the ring side waits for the acknowledge to be low before it raises a new
request.

7 Resets
========

Both resets are asserted asynchronously and leave reset synchronously to their own
clock, through a synchronizer of two flip-flops. The logic behind a port therefore
leaves reset on the second rising edge of the port's clock after the edge at which the
reset pin is seen high, and the first transfer that the port can take is the one at the
third edge. A release that falls inside a flip-flop's setup window can add one edge.
The symbol port and the ring input have no ready, so their senders must wait for that
edge. The other ports show it by their ready. The core reset reaches all eight partitions on the same cycle, three cycles after
it leaves the top's reset synchronizer, so a beat taken at the north port in the first
cycle after reset is precoded by partitions that are out of reset.

7.1 Core reset alone
--------------------

It clears the datapath valid bits, the update state and counts, the pair registers, the
gain sets (all gains zero), the core registers and the ports' buffers. ``chan_ready`` and
``cu_in_ready`` are low and symbol beats are dropped while it lasts, and afterwards until
the framing rules take the next ``sym_first`` or ``chan_first``. ``cu_out_valid`` is low.
The partitions take the reset through the bus stations, so a tone taken before the reset
may still leave: ``sample<p>_valid`` and ``sample<p>_data`` reach 0 at the fourth rising
edge of ``core_clk`` after ``core_rst_n`` falls and stay 0 until the reset ends. Ring
frames keep moving, and an access to a core register is answered with code 2. Memory
contents are kept.

7.2 Ring reset alone
--------------------

It clears the ring nodes and their side of each handshake, and drops the frames on the
ring. The core keeps running. A write whose request reached the core before the reset
may take effect; the master sees no response and sends the frame again.

7.3 Minimum length
------------------

``core_rst_n`` must stay low for at least 64 ``core_clk`` cycles and 4 ``ring_clk``
cycles, with both clocks running, so that the reset passes the synchronizer and the bus
stations and the ring side of each handshake sees it. ``ring_rst_n`` must stay low for
at least 4 ``ring_clk`` cycles and 8 ``core_clk`` cycles. In functional mode both are
therefore at least 58 ns and 40 ns.

8 Partition interface
=====================

The partition ``antenna_partition`` is placed eight times. Partitions are identical and
carry no identity. Its ports are listed in the following table. All inputs except the
clocks are registered inside the partition before use, except the reset, which is
already synchronous.

=====================  =====  ======  ========  ===============================================
Port                   Dir    Width   Clock     Contents
=====================  =====  ======  ========  ===============================================
``core_clk``           in     1
``ring_clk``           in     1
``core_rst_n``         in     1       core      synchronous, from the top's bus stations
``ring_rst_n``         in     1       ring      synchronous, from the top's ring reset
``sym_valid``          in     1       core      scaled symbol beat
``sym_first``          in     1       core      beat 0 of tone 0
``sym_data``           in     64      core      two scaled symbols, as at the north port
``sym_exponent``       in     8       core      gain exponent: user 2j ``[3:0]``, 2j+1 ``[7:4]``
``sym_shift``          in     5       core      output shift of the active set
``sym_pair``           in     9       core      precoding pair: ``[3:0]`` a, ``[7:4]`` b,
                                                ``[8]`` valid
``sym_live``           in     1       core      gains live; the tone's sample is 0 while low
``chan_valid``         in     1       core      channel beat for this partition
``chan_first``         in     1       core      first beat of an update, to all partitions
``chan_data``          in     64      core      two users' channels
``chan_credit``        out    1       core      one buffered channel beat written
``gram_valid``         out    1       core      partial-sum beat
``gram_data``          out    64      core      Gram or energy partials
``inv_valid``          in     1       core      coefficient or pair beat
``inv_data``           in     64      core      coefficients or pair
``sample_valid``       out    1       core      one tone
``sample_data``        out    32      core      sample
``ring_in_valid``      in     1       ring
``ring_in_data``       in     8       ring
``ring_out_valid``     out    1       ring
``ring_out_data``      out    8       ring
``scan_en``            in     1       static
``scan_in``            in     5       both      chains 0-3 core, 4 ring
``scan_out``           out    5       both
=====================  =====  ======  ========  ===============================================

8.1 Channel beats
-----------------

The top sends each partition only its own antenna's beats, eight a group, user pairs 0
to 7 in order. ``chan_first`` is high on the cycle of the update's first beat at all
eight partitions, whether or not the beat is theirs. The partition holds up to eight
beats and returns a ``chan_credit`` pulse for each one that it writes.

8.2 Partial-sum beats
---------------------

For each group, once the partition has received its eight beats and if the update pair
is valid, it sends two Gram beats on consecutive cycles. After the last group, once
every channel row and ZF row of the update is written, it sends one done beat. When the
top answers with an energy request, every partition sends its eight energy beats on
eight consecutive cycles, the first in its output register two cycles after the request
is in its input register, so the eight partitions send in lockstep. The top tells the beats apart by their order.

======  ======================================================================
Beat    Contents
======  ======================================================================
Gram 0  ``[31:0]`` A_m, ``[63:32]`` D_m (plan section 2.5)
Gram 1  ``[31:0]`` Re B_m, ``[63:32]`` Im B_m
Done    ``[0]`` = 1, other bits 0
Energy  beat i (0 to 7): ``[31:0]`` e_m of user 2i, ``[63:32]`` of user 2i+1
======  ======================================================================

Gram beats of one partition come at least eight cycles after those of the partition
before it, in the order P0 to P7 and group by group, because the channel beats reach
the partitions in that order. The top therefore sums them in one accumulator.

8.3 Coefficient, request and pair beats
---------------------------------------

The top sends the same beat to all eight partitions on the same cycle. It sends each
group's two coefficient beats on consecutive cycles, column a first, one energy request
once all eight done beats are in, and one pair beat after the update's energies are
summed. ``inv_data[63:62]`` gives the kind.

=====  ===============  ============================================================
Kind   Beat             Contents
=====  ===============  ============================================================
00     energy request   other bits 0
01     column a         ``[15:0]`` c1, ``[31:16]`` Re c2, ``[47:32]`` Im c2, ``[52:48]`` t
10     column b         as column a
11     pair             ``[3:0]`` a, ``[7:4]`` b, ``[8]`` valid: the update pair of the
                        next update
=====  ===============  ============================================================

Bits not listed are 0.
