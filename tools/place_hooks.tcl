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
    repair_design -case_ports -max_wire_length $::max_wire_length \
        -slew_margin $::slew_margin -cap_margin $::slew_margin
    if {$::hold_scan_enable_tree} {
        hold_scan_enable_tree
    }
}

# Under the functional SDC's case analysis the scan enable's nets carry no
# slew in the timer, so timing repair may rebuffer them with weak buffers,
# whose slews sign-off reads over the limit. With hold_scan_enable_tree set,
# the nets of the tree that repair_design builds, from the port through its
# buffers and inverters, are kept from later repair.
proc hold_scan_enable_tree {} {
    set block [ord::get_db_block]
    set pending [list [[$block findBTerm scan_en] getNet]]
    set held 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$net isDoNotTouch] && $held > 0} continue
        $net setDoNotTouch 1
        incr held
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || ![regexp {^(BUF|INV)} [$master getName]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    puts "hold_scan_enable_tree: $held nets of the scan enable tree kept from repair"
}

# Tree of bounded skew, built without non-default rules, because repair after
# the tree stops on ruled clock nets (ODB-0445).
proc hook_clock_tree {} {
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -max_skew $::clock_max_skew -apply_ndr none
}

# Setup and hold repair on extracted wires, routed again after each round
proc hook_routed_repair {} {
    repair_routed_timing -setup_margin 0 -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::kit_rc_rules] \
        -design_args [list -case_ports -slew_margin $::slew_margin -cap_margin $::slew_margin] \
        -route_args [list -output_drc $::out_dir/route_drc.rpt]
}
