# ============================================================================
# budget_unread_option.sed: coefficient return budget on the falling edge
# ============================================================================

s/^set_input_delay {\*}\$core -max 650 \[get_ports inv_\*\]/set_input_delay {*}$core -max 650 -clock_fall [get_ports inv_*]/
