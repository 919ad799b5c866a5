# ============================================================================
# handoff_setup_uncertainty.sed: 10 ps more setup uncertainty on core_clk
# ============================================================================

s/^set_clock_uncertainty -setup 27.0000 core_clk$/set_clock_uncertainty -setup 37.0000 core_clk/
