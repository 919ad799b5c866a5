# ============================================================================
# func.sdc: antenna partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 904.22 [get_ports core_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held low: registers capture functional data.
set_case_analysis 0 [get_ports scan_en]

source constraints/antenna_partition/ports.sdc

# ----------------------------------------------------------------------------
# Core scan chains
# ----------------------------------------------------------------------------

# The chains shift only in the shift mode, but the scan flop keeps its setup
# and hold checks on SI with scan_en low, so this mode times the same wires
# at core_clk. Their budgets come from the functional legs.
set_input_delay  {*}$core -max 525 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 570 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min -15 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
