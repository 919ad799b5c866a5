# ============================================================================
# spare_faults.tcl: routed layouts that the spare check must fail
# ============================================================================

source flow/common/kit.tcl
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)

proc by_name {objects} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects
}

# The first spare NAND2 by name, and its cluster
set victim ""
foreach inst [by_name [$block getInsts]] {
    if {[string match spare_c*_nand2 [$inst getName]]} {
        set victim $inst
        break
    }
}
if {$victim eq ""} {
    error "spare_faults: no spare NAND2 in $::env(SPARE_DEF)"
}
regexp {^(spare_c\d+)_} [$victim getName] -> cluster

switch $fault {
    removed {
        # One spare and its output net taken out
        set net [[$victim findITerm Y] getNet]
        puts "spare_faults: [$victim getName] and [$net getName] removed"
        odb::dbInst_destroy $victim
        odb::dbNet_destroy $net
    }
    floating {
        # Input A cut from the tie
        puts "spare_faults: [$victim getName]/A disconnected"
        [$victim findITerm A] disconnect
    }
    cluster {
        # Every cell and net of the cluster taken out
        set cells 0
        foreach inst [$block getInsts] {
            if {[string match ${cluster}_* [$inst getName]]} {
                odb::dbInst_destroy $inst
                incr cells
            }
        }
        foreach net [$block getNets] {
            if {[string match ${cluster}_* [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
        puts "spare_faults: $cells cells of $cluster removed"
    }
    default {
        error "spare_faults: no case $fault"
    }
}

write_def $::env(SPARE_OUT)
