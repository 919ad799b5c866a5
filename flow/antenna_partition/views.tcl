# ============================================================================
# views.tcl: abstract and timing view of the routed partition
# ============================================================================

# Each corner is written in a session of its own, because a view written
# with several corners loaded takes the slow clock-to-output.
source flow/common/setup.tcl

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$level/views.sdc
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

file mkdir $out_dir/views
set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/antenna_partition.lef
}
write_timing_model -library_name antenna_partition_$role $out_dir/views/antenna_partition_$role.lib
report_clock_latency > $out_dir/views/latency_$role.txt
