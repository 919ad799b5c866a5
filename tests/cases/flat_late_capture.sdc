# ============================================================================
# flat_late_capture.sdc: functional mode with 400 ps of setup uncertainty
# ============================================================================

source constraints/precoder/func.sdc
set_clock_uncertainty -setup 400 [get_clocks core_clk]
