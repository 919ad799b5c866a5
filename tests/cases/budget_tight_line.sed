# ============================================================================
# budget_tight_line.sed: coefficient return budget below its leg
# ============================================================================

s/^set_input_delay {\*}\$core -max [0-9]* \[get_ports inv_\*\]$/set_input_delay {*}$core -max 450 [get_ports inv_*]/
