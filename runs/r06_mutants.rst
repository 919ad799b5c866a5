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

Each survivor asks for a better test, and the bench was extended for them (record to
follow with the new scores).
