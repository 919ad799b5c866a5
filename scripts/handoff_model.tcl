# ============================================================================
# handoff_model.tcl: a level's abstract and timing model against itself
# ============================================================================

source flow/common/kit.tcl
set level  $::env(READBACK_LEVEL)
set view   $::env(READBACK_VIEW)
set dir    $::env(READBACK_DIR)
set corner [expr {[info exists ::env(READBACK_CORNER)] ? $::env(READBACK_CORNER) : "SS"}]
set role   [dict get {SS slow TT typical FF fast} $corner]

proc need {file} {
    if {![file readable $file]} {
        puts "handoff_model: FAIL missing $file"
        exit 1
    }
    return $file
}

proc given {name default} {
    if {[info exists ::env($name)]} {
        return [need $::env($name)]
    }
    return [need $default]
}

# Ports of the netlist: name, direction and bits, from the module header
set netlist [given READBACK_NETLIST $dir/$level/$level.v]
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp "module\\s+$level\\s*\\(" $text]} {
    puts "handoff_model: FAIL no module $level in $netlist"
    exit 1
}
set ports {}
foreach {whole direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $text] {
    set bits [list $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> first last]} {
        set bits {}
        set step [expr {$first > $last ? -1 : 1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
        }
    }
    lappend ports [list $name $direction $range $bits]
}
unset text

read_lef $kit_tech_lef
foreach cell_lef $kit_cell_lefs {
    read_lef $cell_lef
}
read_lef $kit_memory_lef
if {$level eq "precoder"} {
    read_lef [need $dir/antenna_partition/antenna_partition.lef]
}

# ----------------------------------------------------------------------------
# Abstract against the layout and the netlist
# ----------------------------------------------------------------------------

# The layout's DEF is read as the block and the abstract as a library
# macro beside it. Every netlist port needs a pin of the same direction,
# layer, side and shape, and the macro the size of the die.
set lef [given READBACK_LEF $dir/$level/$level.lef]
if {$view eq "abstract"} {
    set layout [given READBACK_DEF $dir/$level/$level.def]
    read_def $layout
    read_lef $lef
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        puts "handoff_model: FAIL $lef holds no macro $level"
        exit 1
    }
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set faults 0
    proc fault {text} {
        global faults
        incr faults
        if {$faults <= 50} {
            puts "handoff_model: FAIL abstract: $text"
        }
    }
    proc side {x0 y0 x1 y1 outline} {
        lassign $outline left bottom right top
        set sides {}
        foreach {name edge} [list west [expr {$x0 == $left}] east [expr {$x1 == $right}] \
                south [expr {$y0 == $bottom}] north [expr {$y1 == $top}]] {
            if {$edge} {
                lappend sides $name
            }
        }
        return [expr {[llength $sides] ? [join $sides ,] : "inside"}]
    }

    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        fault "macro size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"
    }
    set die_outline   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set macro_outline [list [$die xMin] [$die yMin] [expr {[$die xMin] + [$master getWidth]}] \
        [expr {[$die yMin] + [$master getHeight]}]]

    set matched 0
    set netlist_bits {}
    foreach port $ports {
        lassign $port name direction range bits
        foreach bit $bits {
            dict set netlist_bits $bit 1
            set before $faults
            set mterm [$master findMTerm $bit]
            if {$mterm eq "NULL"} {
                fault "$bit has no pin in the abstract"
                continue
            }
            if {[string tolower [$mterm getIoType]] ne $direction} {
                fault "$bit is an $direction of the netlist and [string tolower [$mterm getIoType]] in the abstract"
            }
            set bterm [$block findBTerm $bit]
            if {$bterm eq "NULL"} {
                fault "$bit has no pin in $layout"
                continue
            }
            set layout_shapes {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend layout_shapes [list [[$box getTechLayer] getName] [side {*}$corners $die_outline] {*}$corners]
                }
            }
            set abstract_shapes {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq "NULL"} continue
                    set corners [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
                        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
                    lappend abstract_shapes [list [[$box getTechLayer] getName] [side {*}$corners $macro_outline] {*}$corners]
                }
            }
            set layout_shapes   [lsort $layout_shapes]
            set abstract_shapes [lsort $abstract_shapes]
            set layout_places   [lsort -unique [lmap shape $layout_shapes {lrange $shape 0 1}]]
            set abstract_places [lsort -unique [lmap shape $abstract_shapes {lrange $shape 0 1}]]
            if {$layout_places ne $abstract_places} {
                fault "$bit on [join $abstract_places {, }] in the abstract, on [join $layout_places {, }] in the layout"
            } elseif {$layout_shapes ne $abstract_shapes} {
                fault "$bit has the shape [lrange [lindex $abstract_shapes 0] 2 end] in the abstract,\
                    [lrange [lindex $layout_shapes 0] 2 end] in the layout"
            }
            if {$faults == $before} {
                incr matched
            }
        }
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $netlist_bits [$mterm getName]]} {
            fault "pin [$mterm getName] of the abstract is no port of the netlist"
        }
    }
    puts [format "handoff_model: abstract %s, %d of %d netlist port bits matched, macro %.3f x %.3f um, die %.3f x %.3f um, %d faults" \
        [expr {$faults ? "FAIL" : "PASS"}] $matched [dict size $netlist_bits] \
        [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
        [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $faults]
    exit [expr {$faults ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Timing: the netlist with its parasitics, or the model as a macro
# ----------------------------------------------------------------------------

foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $kit_memory_lib
if {$level eq "precoder"} {
    read_liberty [need $dir/antenna_partition/antenna_partition_$role.lib]
}

# The model is placed alone in a wrapper with the netlist's own ports.
if {$view eq "netlist"} {
    read_verilog $netlist
    link_design $level
} else {
    set library [given READBACK_LIB $dir/$level/${level}_$role.lib]
    read_lef $lef
    read_liberty $library
    set wrapper [file rootname [file tail $library]]_wrapper.v
    set wrapper [file join $::env(READBACK_OUT) $wrapper]
    set channel [open $wrapper w]
    puts $channel "module ${level}_model ([join [lmap port $ports {lindex $port 0}] {, }]);"
    foreach port $ports {
        lassign $port name direction range
        puts $channel "  $direction $range$name;"
    }
    puts $channel "  $level u_model ([join [lmap port $ports {format {.%s(%s)} [lindex $port 0] [lindex $port 0]}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${level}_model
}

# The SDC of the views, as the models were written: clocks propagated from
# undriven clock ports, and port delays from the mean register arrival.
set ::clock_tree_built 1
read_sdc [given READBACK_VIEWS_SDC constraints/$level/views.sdc]
set_propagated_clock [all_clocks]

# A timing model carries no path exception. The model writer times the reset
# ports by their recovery checks, with the clock's latency, and drops their
# set_max_delay -ignore_clock_latency (R26's views: 366 to 586 ps later
# required times than the netlist under that exception). Both views are
# therefore timed here without it, so that the model's arcs are compared
# with the netlist's own recovery paths; the exception itself stands in the
# hand-off SDC of each mode, which make handoff-readback-timing reads back.
if {$level eq "precoder"} {
    unset_path_exceptions -setup -from [get_ports {core_rst_n ring_rst_n}]
}
if {$view eq "netlist"} {
    read_spef [given READBACK_SPEF $dir/$level/${level}_$corner.spef]
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Inputs: the required time at the port and its capturing clock. It is the
# port's arrival plus the worst setup slack, or less the worst hold slack,
# so the delay set at the port drops out.
sta::worst_slack_cmd max
set inputs 0
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach {check delay} {setup max hold min} {
        foreach edge {rise fall} {
            set required none
            set clock none
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set arrival [[[$end path] start_path] arrival]
                set time [expr {$delay eq "max" ? $arrival + [$end slack] : $arrival - [$end slack]}]
                if {$required eq "none" || ($delay eq "max" ? $time < $required : $time > $required)} {
                    set required $time
                    set clock [get_name [$end target_clk]]
                }
            }
            if {$required ne "none"} {
                set required [ps $required]
            }
            puts "handoff_model: $view $corner input $name ${check}_$edge $clock $required"
        }
    }
    incr inputs
}

# Outputs: the arrival from the clock edge at the clock port, and the
# launching clock. The inputs' delays are taken off first, so that only
# clocked paths reach the port.
unset_input_delay [all_inputs -no_clocks]
sta::worst_slack_cmd max
set outputs 0
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach {kind delay} {late max early min} {
        foreach edge {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge $delay]
            set arrival none
            set clock none
            if {$path ne "NULL"} {
                if {![regexp {\^?(?:max|min) (\S+) [\^v] } [$path tag] -> clock]} {
                    puts "handoff_model: FAIL no launching clock in the path tag '[$path tag]' at $name"
                    exit 1
                }
                set arrival [ps [$path arrival]]
            }
            puts "handoff_model: $view $corner output $name ${kind}_$edge $clock $arrival"
        }
    }
    incr outputs
}
puts "handoff_model: $view $corner done, $inputs inputs and $outputs outputs of $level"
