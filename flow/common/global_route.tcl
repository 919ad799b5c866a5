# ============================================================================
# global_route.tcl: global routing and repair on its wires
# ============================================================================

source flow/common/setup.tcl

read_db $out_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
source $::env(FLOW_HOOKS)
hook_place_settings
hook_estimate_rules

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The top's clock trunk runs along the strip's south edge, where the wires
# to the partitions' pins fill the horizontal tracks. Routed with the other
# nets, the trunk's nets came out up to 63 um over their greatest lengths,
# and the partitions' clock came from one layout to the next up to 37 ps
# apart at FF (trials T7 and T10, with the same trunk cells). The trunk
# is therefore routed first and alone, every other net held back as a
# special net, and then every other net around it in one incremental round.
if {$trunk_route_first} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[string match clock_trunk_* [$net getName]] || [$net isSpecial]} continue
        $net setSpecial
        lappend held $net
    }
    global_route -congestion_iterations 100 -allow_congestion -congestion_report_file $out_dir/congestion_trunk.rpt
    hook_report_net_routing $out_dir/trunk_routing.txt
    global_route -start_incremental
    foreach net $held {
        $net clearSpecial
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
    puts "global_route: trunk routed alone, then [llength $held] other nets"
} else {
    global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt
}
estimate_parasitics -global_routing

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair on routed wires
# ----------------------------------------------------------------------------

global_route -start_incremental
hook_repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
source flow/common/vt_limit.tcl

# The top's sample port buffers, hold buffers included, back into the band
if {[file exists flow/$level/band.tcl]} {
    source flow/$level/band.tcl
    band_place
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing

set report_stage global_route
source flow/common/report.tcl
report_worst_slack -min -digits 1 >> $out_dir/global_route_paths.txt
report_tns -min -digits 1 >> $out_dir/global_route_paths.txt

write_db  $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
