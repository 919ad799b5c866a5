# ============================================================================
# views.tcl: abstract and timing view of the placed partition
# ============================================================================

# The views come from the placed partition under ideal clocks, so the top
# sees no insertion delay inside the partition; they serve the trial top.
# Each corner is written in a session of its own, because a view written
# with several corners loaded takes the slow clock-to-output.
source flow/common/setup.tcl

read_db $out_dir/3_place.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $out_dir/views
set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/views/antenna_partition.lef
}
write_timing_model -library_name antenna_partition_$role $out_dir/views/antenna_partition_$role.lib
