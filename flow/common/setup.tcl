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

# Stages after placement time setup at SS and hold at FF in one session. The
# top's take the partition's budget views there (scripts/budget_views.tcl),
# so that they close the top against the partition's port budgets: setup
# and the late clock to output at SS, hold and the early clock to output at
# FF hold what each budget leaves the partition.
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [kit_libs $name] {
            read_liberty -corner $name $lib
        }
        read_liberty -corner $name $kit_memory_lib
        if {$level eq "precoder"} {
            set budget_view [file dirname $views]/budget/antenna_partition_budget_[dict get $corner_roles $name].lib
            if {$name ni {SS FF} || ![file readable $budget_view]} {
                error "setup: no budget view of the partition at $name ($budget_view)"
            }
            read_liberty -corner $name $budget_view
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
