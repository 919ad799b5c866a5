.. ============================================================================
.. r02_first_bench.rst: first testbench run on the RTL
.. ============================================================================

=========================================
R02: first top-level testbench on the RTL
=========================================

The testbench, written from the specification, was run on the integrated RTL (commit
645bbbd) in Verilator and in four-state simulation. All nine runs ended in BENCH FAIL.

The first error of every run was a ring read sent in the first ring cycle after both
resets, which got no response::

    1603 ns: ring read node 0 register 01: received 0 code 0

The ring node's input register stays in reset for the two edges of the reset
synchronizer, so bytes 0 and 1 were dropped and every later frame was misframed. The
symbol port dropped a ``sym_first`` at the same edge in the same way. The interface
had not said at which edge a port takes its first transfer after reset. It now says
that the logic leaves reset on the second edge after the pin is seen high and the first
transfer is the one at the third edge, and the bench waits for that edge.

Two faults remained once the accesses were moved:

- STATUS bit 0 stayed clear for a symbol that paused an update started back to back,
  because the distributor cleared its update flag on the previous update's completion,
  which came after the next update's first beat had been taken.
- A write to LOOP_MAX answered with the old value, because reduce_invert registered
  the clear once more.

Both were fixed in commit 04c5eea. The results are given in the following table.

=================  ====================  ====================
Run                Before (645bbbd)      After (04c5eea)
=================  ====================  ====================
workload           fail                  pass, 235,967 checks
update_pause       fail                  pass, 235,952 checks
update_edges       fail                  pass, 157,345 checks
update_restart     fail                  pass, 168,842 checks
gains              fail                  pass, 195,097 checks
framing            fail                  pass, 94,309 checks
reset_core         fail                  pass, 126,208 checks
reset_ring         fail                  pass, 79,453 checks
reset_sweep        fail                  pass, 16,255 checks
=================  ====================  ====================

The workload then printed ``FIGURE tone_cycles 8``, ``FIGURE tone_latency_cycles 10``,
``FIGURE tone_latency_spread_cycles 0`` and ``FIGURE group_loop_cycles 15``.
