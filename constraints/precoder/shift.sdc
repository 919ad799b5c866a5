# ============================================================================
# shift.sdc: precoder top level, scan shift mode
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

source constraints/precoder/ports.sdc
