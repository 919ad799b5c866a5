# ============================================================================
# place_hooks.tcl: laypnr's own settings for the placement stage
# ============================================================================

# Effort, register copies and the price of area against period
proc hook_place_settings {} {
    set_effort $::place_effort
    set_opt_config -copy_registers $::place_copy_registers -area_per_period $::place_area_per_period
}

# scan_en is held by case analysis, so its tree needs -case_ports.
proc hook_repair_design {} {
    repair_design -case_ports -max_wire_length $::max_wire_length
}
