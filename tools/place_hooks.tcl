# ============================================================================
# place_hooks.tcl: laypnr's own settings for placement and clock tree
# ============================================================================

# Effort, register copies and the price of area against period
proc hook_place_settings {} {
    set_effort $::place_effort
    set_opt_config -copy_registers $::place_copy_registers -area_per_period $::place_area_per_period
}

# scan_en is held by case analysis, so its tree needs -case_ports. The
# level's slew_margin keeps that share of each slew and load limit in hand.
proc hook_repair_design {} {
    with_free_scan_enable {
        repair_design -case_ports -max_wire_length $::max_wire_length \
            -slew_margin $::slew_margin -cap_margin $::slew_margin
    }
}

# Under the functional SDC's case analysis the scan enable's nets carry no
# slew in the timer, so no repair sees their slew and load. With the level's
# free_scan_enable set, the case analysis is lifted around the design
# repairs and set again after them. scan_en has no input delay, so its paths
# stay unconstrained meanwhile.
proc with_free_scan_enable {script} {
    if {!$::free_scan_enable} {
        uplevel 1 $script
        return
    }
    unset_case_analysis [get_ports scan_en]
    set failed [catch {uplevel 1 $script} message options]
    set_case_analysis 0 [get_ports scan_en]
    if {$failed} {
        return -options $options $message
    }
}

# Tree of bounded skew, built without non-default rules, because repair after
# the tree stops on ruled clock nets (ODB-0445).
proc hook_clock_tree {} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -max_skew $::clock_max_skew -apply_ndr none
}

# Setup and hold repair on extracted wires, routed again after each round;
# setup aims the level's margin above zero
proc hook_routed_repair {drc_report {setup_margin 0}} {
    with_free_scan_enable {
        repair_routed_timing -setup_margin $setup_margin -hold_margin $::hold_margin \
            -extract_args [list -ext_model_file $::kit_rc_rules] \
            -design_args [list -case_ports -slew_margin $::slew_margin -cap_margin $::slew_margin] \
            -route_args [list -output_drc $drc_report]
    }
}

# Estimates from placement and global routes foretell extraction from the
# kit's rules, wire widths of non-default rules included. Called after the
# platform's and the stage's wire settings, which would replace the rules.
proc hook_estimate_rules {} {
    set_extraction_rules_file $::kit_rc_rules
}

# The nets given set_net_routing, with their layers and lengths against what
# they were given (the top's clock trunk after its global route)
proc hook_report_net_routing {file} {
    report_net_routing > $file
}
