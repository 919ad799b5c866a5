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

# ----------------------------------------------------------------------------
# Reference register of the port delays
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival of the top's registers. The
# top's flow and sign-off take the partitions as macros, whose registers
# join no mean. Linked flat, the partitions' registers outnumber the
# top's and move the mean to a clock arrival that no port
# budget names: on the layouts of R16, 650.6, 518.4 and 442.0 ps at SS, TT
# and FF, against 643.1, 503.1 and 422.5 ps for the top's own registers.
# ports.sdc calls this procedure where it exists: the top register nearest
# the top registers' mean at every corner, with clock gates and macros left
# out, as the top's sign-off chooses it one corner at a time.
proc flat_port_reference {clock} {
    global corners
    if {!$::clock_tree_built} {
        return [list -clock $clock]
    }
    foreach other [all_clocks] {
        set_propagated_clock $other
    }
    set head "([get_name [get_clocks $clock]] ^) r "
    set latency {}
    set sum {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match u_partition_* $name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set gate 0
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set gate 1
            }
        }
        if {$gate} continue
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
                error "flat_port_reference: no arrival of $clock at $name, $corner"
            }
            set time [expr {($early + $late) / 2}]
            dict set latency $name $corner $time
            dict set sum $corner [expr {([dict exists $sum $corner] ? [dict get $sum $corner] : 0.0) + $time}]
        }
    }
    if {![dict size $latency]} {
        error "flat_port_reference: $clock reaches no register of the top"
    }
    set count [dict size $latency]
    set best ""
    dict for {name times} $latency {
        set off 0.0
        dict for {corner time} $times {
            set off [expr {max($off, abs($time - [dict get $sum $corner] / $count))}]
        }
        if {$best eq "" || $off < $best_off} {
            set best $name
            set best_off $off
        }
    }
    set means [lmap corner $corners {format "%s %.1f" $corner [expr {[dict get $sum $corner] / $count}]}]
    puts [format "flat_port_reference: %s from %s, %.1f ps at worst from the mean of %d top registers (%s ps)" \
        $clock $best $best_off $count [join $means ", "]]
    return [list -clock $clock -reference_pin [get_pins $best]]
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
