# ============================================================================
# handoff_shift_hold_uncertainty.sed: 10 ps more hold uncertainty in shift
# ============================================================================

s/^set_clock_uncertainty -hold 8.0000 \(core_clk\|ring_clk\)$/set_clock_uncertainty -hold 18.0000 \1/
