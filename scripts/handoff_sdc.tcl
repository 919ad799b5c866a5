# ============================================================================
# handoff_sdc.tcl: a level's hand-off SDC of one mode and one corner
# ============================================================================

# The mode's SDC counts the port delays from the register nearest the mean
# clock arrival, which the timer picks from the arrivals that it sees, so it
# differs from corner to corner and between timers: registers within a
# fraction of a picosecond of the mean change places. This session reads the
# routed netlist, the kit's libraries of one corner, sign-off's extraction of
# it, and at the top the partition's abstract and timing model of the
# corner, reads the mode's SDC and writes it out. Each clock's reference
# register is then set to the one that sign-off's run named for that mode
# and corner (HANDOFF_SIGNOFF_SDC, the SDC that sign-off wrote), so that the
# hand-off times the layout as sign-off did. A clock that sign-off's SDC
# names no single register for stops the session.
source flow/common/kit.tcl
set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set dir    $::env(HANDOFF_DIR)
set role [dict get {SS slow TT typical FF fast} $corner]

proc need {file} {
    if {![file readable $file]} {
        puts "handoff_sdc: FAIL missing $file"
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
read_spef [need $dir/$level/${level}_$corner.spef]
set ::clock_tree_built 1
read_sdc [need constraints/$level/$mode.sdc]
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        puts "handoff_sdc: FAIL clock [get_name $clock] is ideal"
        exit 1
    }
}
set written $dir/$level/${level}_${mode}_$corner.written.sdc
write_sdc $written

# Reference register of each clock in sign-off's SDC
set delay_line {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
set reference {}
set channel [open [need $::env(HANDOFF_SIGNOFF_SDC)]]
foreach line [split [read $channel] \n] {
    if {[regexp -- $delay_line $line -> clock pin]} {
        dict lappend reference $clock $pin
    }
}
close $channel
foreach clock [dict keys $reference] {
    set pins [lsort -unique [dict get $reference $clock]]
    if {[llength $pins] != 1} {
        puts "handoff_sdc: FAIL sign-off's SDC names [llength $pins] reference registers of $clock"
        exit 1
    }
    dict set reference $clock [lindex $pins 0]
}

# The written SDC with sign-off's reference registers
set channel [open $written]
set lines [split [read $channel] \n]
close $channel
set out [open $dir/$level/${level}_${mode}_$corner.sdc w]
puts $out "# ${level}_${mode}_$corner.sdc: constraints/$level/$mode.sdc at $corner, written by"
puts $out "# scripts/handoff_sdc.tcl with each port delay's reference register as sign-off named it."
set changed 0
foreach line $lines {
    if {[regexp -- $delay_line $line -> clock pin]} {
        if {![dict exists $reference $clock]} {
            puts "handoff_sdc: FAIL sign-off's SDC names no reference register of $clock"
            exit 1
        }
        set new [dict get $reference $clock]
        if {$new ne $pin} {
            set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$new\}\]"] $line]
            incr changed
        }
    }
    puts $out $line
}
close $out
file delete $written
dict for {clock pin} $reference {
    puts "handoff_sdc: $level $mode $corner $clock from $pin"
}
puts "handoff_sdc: $level $mode $corner written, $changed port delays given sign-off's reference register"
