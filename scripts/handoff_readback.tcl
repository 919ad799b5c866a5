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

# The kit's clock gates (ICG cells) carry two falling arcs from CLK to
# GCLK, under the conditions "(ENA) + (!ENA * SE)" and "(!ENA * !SE)". With
# SE held at 1 by the shift SDC's case analysis and ENA free, the timer
# takes neither arc and passes no clock through the gate, so the registers
# behind it go untimed in shift mode (R26's views: the top's shift setup at
# SS read 264.41 ps here against sign-off's 190.25 ps, whose worst path ends
# behind such a gate). The readback therefore reads a run-time copy of each
# sequential library, under READBACK_WORK, in which the first of the two
# arcs has no condition; every other line is the kit's. A library in which
# the line is not found as often as it has clock gates stops the readback.
proc gate_arc_copy {lib work} {
    set in [open $lib]
    set text [read $in]
    close $in
    set gates [regexp -all {cell \(ICG[^)]*\)} $text]
    set arcs [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
                  $text {\1} text]
    if {$gates == 0 || $arcs != $gates} {
        puts "handoff_readback: FAIL [file tail $lib] has $gates clock gates and $arcs conditional CLK to GCLK arcs"
        exit 1
    }
    file mkdir $work
    set copy $work/[file tail $lib]
    set out [open $copy w]
    puts -nonewline $out $text
    close $out
    puts "handoff_readback: [file tail $lib] read with the condition taken off $arcs clock gate arcs"
    return $copy
}

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
foreach lib [kit_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
        # READBACK_SEQ_DIR: the sequential libraries from another folder
        # (make test-handoff-readback-gates)
        if {[info exists ::env(READBACK_SEQ_DIR)]} {
            set lib $::env(READBACK_SEQ_DIR)/[file tail $lib]
        }
        set lib [gate_arc_copy $lib $::env(READBACK_WORK)/$corner]
    }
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
