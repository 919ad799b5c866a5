# ============================================================================
# shift.sdc: antenna partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan enable held high: every chain shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source constraints/antenna_partition/ports.sdc

# ----------------------------------------------------------------------------
# Core scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 710 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 750 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min -15 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
