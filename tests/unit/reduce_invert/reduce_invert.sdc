# ============================================================================
# reduce_invert.sdc: unit constraints for stage timing
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Setup uncertainty is the chip's 27 ps plus 100 ps held back for placement
# and wires, so a met unit has that much slack at synthesis.
create_clock -name core_clk -period 904.22 [get_ports core_clk]
set_clock_uncertainty -setup 127 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Both sides of the unit are registers next to whole-cycle top wires.
set_input_delay  400 -clock core_clk [get_ports {reset_n gram_valid* gram_data* update_start loop_clear}]
set_output_delay 400 -clock core_clk [all_outputs]
