.. ============================================================================
.. r06_mutants.rst: first mutant run at the top level
.. ============================================================================

======================================
R06: first mutant run at the top level
======================================

Once the bench passed, sign-off's coverage and mutant checks were run at the top level
(commit 94a7df1). Coverage passed. The mutant check caught 24 of 30 mutants drawn over
all modules, against 26 needed, and 14 of 20 in control logic, which is exactly the
bar. The survivors over all modules are listed below.

- symbol_scaler: bit 1 of the gain-forming length stuck at 1. The bench's users did
  not span enough octaves of energy to use every gain exponent.
- ring_node in P2: bit 0 of the response code stuck at 1. Codes were not checked at
  every node.
- reduce_invert: the saturation constant of c1. No column saturated.
- cu_port: bit 4 of the update count stuck at 0. No run completed 16 updates.
- update_writer in P5: a channel-buffer entry's clock gate always enabled. The buffer
  never held that entry while other beats passed.
- symbol_scaler: the gain-forming trigger with the eta strobe inverted.

Each survivor asked for a better test. Two runs were added (``update_series``, 17
updates with reports, gain states and a wide range of gain exponents, and
``write_wait``, channel writes held behind reads in every partition, a restart while
buffers hold beats, and -1.0 channels and symbols), and ``framing`` now checks codes 2
and 3 at every ring node. The scores on commit d71a5dc, from the CI steps, are given in
the following table.

====================  ===================  ===================  ======
Level, draw           Before (94a7df1)     After (d71a5dc)      Needed
====================  ===================  ===================  ======
top, all              24 of 30             27 of 30             26
top, control          14 of 20             14 of 20             14
partition, all        26 of 30             27 of 30             26
partition, control    14 of 20             17 of 20             14
====================  ===================  ===================  ======

Some survivors change nothing that any input can reach. At the top, the gain-forming
length only acts when eta times K times u is below 2^25, which cannot happen because
u is at least 32,768 whenever E > 0; c1 is never negative, so its negative saturation
constant is never used; and the scaler's new stop condition repeats a term that
update_done already implies. Others are reachable and are listed as weaknesses until
a test reaches them: a partition's STATUS bit 1 is set in no run, so bit 1 of the ring
response is never seen at a partition, and no core-reset sweep crosses a partition's
register access.
