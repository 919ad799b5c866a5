# ============================================================================
# port_skew_late_clock.sdc: functional mode with 1 ns of clock source latency
# ============================================================================

source constraints/precoder/func.sdc
set_clock_latency -source 1000 [get_clocks core_clk]
