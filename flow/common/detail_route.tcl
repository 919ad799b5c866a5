# ============================================================================
# detail_route.tcl: detailed routing on the global guides
# ============================================================================

source flow/common/setup.tcl

read_db $out_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
source $::env(FLOW_HOOKS)
hook_place_settings

detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $level_top_layer -verbose 1

write_db  $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def

# A route that leaves violations stops the flow.
set markers 0
set report [open $out_dir/route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "detail_route: $markers violations"
if {$markers} {
    error "detail_route: $markers violations remain"
}
