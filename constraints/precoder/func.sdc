# ============================================================================
# func.sdc: precoder top level, functional mode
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

source constraints/precoder/ports.sdc
