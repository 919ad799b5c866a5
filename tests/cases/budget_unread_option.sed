# ============================================================================
# budget_unread_option.sed: coefficient return budget on the falling edge
# ============================================================================

s/^\(set_input_delay {\*}\$core -max [0-9]* \)\(\[get_ports inv_\*\]\)$/\1-clock_fall \2/
