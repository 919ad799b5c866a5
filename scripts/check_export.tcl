# ============================================================================
# check_export.tcl: netlist and estimated parasitics of a saved stage
# ============================================================================

source flow/common/kit.tcl
set level   $::env(CHECK_LEVEL)
set out_dir $::env(CHECK_OUT)
source flow/$level/setup.tcl

foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_liberty $kit_memory_lib
if {$level eq "precoder"} {
    read_liberty [file dirname [file dirname $::env(CHECK_ODB)]]/antenna_partition/views/antenna_partition_slow.lib
}
read_db $::env(CHECK_ODB)

write_verilog $out_dir/netlist.v

# Wires as the placement stage estimates them
source $platform/setRC.tcl
if {[llength $estimate_layers]} {
    set_wire_rc -signal -layers $estimate_layers
}
estimate_parasitics -placement -spef_file $out_dir/estimated.spef

set stage [file rootname [file tail $::env(CHECK_ODB)]]
set channel [open $out_dir/stage w]
puts $channel $stage
close $channel
puts "check_export: $level $stage"
