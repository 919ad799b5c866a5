# ============================================================================
# setup.tcl: views, threads and level settings for a stage
# ============================================================================

source flow/common/kit.tcl
set level   $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}
set corner_roles {SS slow TT typical FF fast}
set views [file dirname $out_dir]/antenna_partition/views

# Stages after placement time setup at SS and hold at FF in one session.
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [kit_libs $name] {
            read_liberty -corner $name $lib
        }
        read_liberty -corner $name $kit_memory_lib
        if {$level eq "precoder"} {
            read_liberty -corner $name $views/antenna_partition_[dict get $corner_roles $name].lib
        }
    }
    if {$level eq "precoder"} {
        read_lef $views/antenna_partition.lef
    }
} else {
    foreach lib [kit_libs $corner] {
        read_liberty $lib
    }
    read_liberty $kit_memory_lib

    # The top places the partition from the views of its own run, and a
    # session of one corner, such as a hand-off model's, takes that corner's.
    if {$level eq "precoder"} {
        read_lef $views/antenna_partition.lef
        read_liberty $views/antenna_partition_[dict get $corner_roles $corner].lib
    }
}

source flow/$level/setup.tcl
