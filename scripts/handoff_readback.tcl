# ============================================================================
# handoff_readback.tcl: a level's hand-off views timed back from their files
# ============================================================================

# Reads, for one level, one mode and one corner, only what make handoff
# wrote: the level's netlist, its SDC of that mode and its SPEF, and for the
# top the partition's LEF and timing model of that corner. One corner a
# session, as the models were written. The worst setup and hold slack is
# printed for scripts/handoff_compare.py, which compares it with sign-off's
# figures.
source flow/common/kit.tcl
set level  $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set dir    $::env(READBACK_DIR)
set mode   [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : "func"}]
set sdc    $dir/$level/${level}_${mode}_$corner.sdc
if {[info exists ::env(READBACK_SDC)]} {
    set sdc $::env(READBACK_SDC)
}
set role [dict get {SS slow TT typical FF fast} $corner]

proc need {file} {
    if {![file readable $file]} {
        puts "handoff_readback: FAIL missing $file"
        exit 1
    }
    return $file
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $kit_memory_lib
if {$level eq "precoder"} {
    read_lef [need $dir/antenna_partition/antenna_partition.lef]
    read_liberty [need $dir/antenna_partition/antenna_partition_$role.lib]
}
read_verilog [need $dir/$level/$level.v]
link_design $level
read_sdc [need $sdc]
read_spef [need $dir/$level/${level}_$corner.spef]

# Every clock must be propagated, as the SDC of the views says.
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "handoff_readback: FAIL clock [get_name $clock] is ideal in $sdc"
        exit 1
    }
}
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold  [sta::format_time [sta::worst_slack_cmd min] 2]
puts "handoff_readback: $level $mode $corner setup $setup ps hold $hold ps"
