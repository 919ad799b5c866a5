# ============================================================================
# eco.tcl: last fixes on the routed database
# ============================================================================

source flow/common/setup.tcl

read_db $out_dir/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
source $::env(FLOW_HOOKS)
hook_place_settings

file delete $out_dir/eco_drc.rpt
source flow/$level/eco.tcl

write_db  $out_dir/5_3_eco.odb
write_def $out_dir/5_3_eco.def

# ----------------------------------------------------------------------------
# Route left clean
# ----------------------------------------------------------------------------

set markers 0
set report [open $out_dir/eco_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $report
puts "eco: $markers routing violations"
if {$markers} {
    error "eco: $markers routing violations remain"
}
