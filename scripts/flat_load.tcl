# ============================================================================
# flat_load.tcl: both levels linked flat with their parasitics
# ============================================================================

source flow/common/kit.tcl
set mode     $::env(CHECK_MODE)
set out_dir  $::env(CHECK_OUT)
set corners  {SS TT FF}
set partitions {}
for {set index 0} {$index < 8} {incr index} {
    lappend partitions u_partition_$index
}

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    foreach lib [kit_libs $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit_memory_lib
}

read_verilog $::env(CHECK_PARTITION_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier precoder

# A file name may hold CORNER, for parasitics extracted at each corner.
proc read_parasitics {file args} {
    global corners
    if {[string first CORNER $file] < 0} {
        read_spef {*}$args $file
        return
    }
    foreach corner $corners {
        read_spef -corner $corner {*}$args [string map [list CORNER $corner] $file]
    }
}
read_parasitics $::env(CHECK_TOP_PARASITICS)
foreach instance $partitions {
    read_parasitics $::env(CHECK_PARTITION_PARASITICS) -path $instance
}

# Port delays count from the registers' mean clock arrival once both
# levels have their trees, as in the flow after clock tree synthesis.
set ::clock_tree_built $::env(CHECK_CLOCK_TREE)
set constraints constraints/precoder/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
read_sdc $constraints
if {$::env(CHECK_CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}
