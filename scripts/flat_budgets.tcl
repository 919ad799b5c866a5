# ============================================================================
# flat_budgets.tcl: partition port budgets against flat timing
# ============================================================================

# A budget that cannot be read or measured stops the report with exit 1. A
# negative budget slack is reported and does not fail.
proc abort {text} {
    puts "flat_budgets: FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Budget lines of the partition
# ----------------------------------------------------------------------------

set budget_file constraints/antenna_partition/ports.sdc
if {[info exists ::env(CHECK_PORT_BUDGETS)]} {
    set budget_file $::env(CHECK_PORT_BUDGETS)
}
if {[catch {open $budget_file} channel]} {
    abort "cannot open $budget_file"
}
set text [read $channel]
close $channel

# Every port delay line must be read in full, because an option passed by
# would change what the line budgets.
set port_sets {}
set clock_of {}
set uncertainty {}
set budgets {}
set port_set {\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]|\$(\w+)}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
        dict set clock_of $name $clock
    } elseif {[regexp {^set\s+(\w+)\s+\[get_ports\s+(\{[^\}]*\}|[^\s\]]+)\]$} $line -> name ports]} {
        dict set port_sets $name [string trim $ports "{}"]
    } elseif {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s} $line -> check value]} {
        dict set uncertainty $check $value
    } elseif {[regexp {^set_(input|output)_delay\M} $line -> direction]} {
        if {![regexp "^set_${direction}_delay\\s+\\{\\*\\}\\\$(\\w+)\\s+-(max|min)\\s+(\\S+)\\s+(?:$port_set)\$" \
                  $line -> reference delay budget ports variable]} {
            abort "cannot read the budget line: $line"
        }
        if {![string is double -strict $budget]} {
            abort "budget $budget is not a number: $line"
        }
        if {![dict exists $clock_of $reference]} {
            abort "\$$reference is set by no at_mean_arrival: $line"
        }
        if {$variable ne ""} {
            if {![dict exists $port_sets $variable]} {
                abort "\$$variable holds no port set: $line"
            }
            set group \$$variable
            set ports [dict get $port_sets $variable]
        } else {
            set ports [string trim $ports "{}"]
            set group $ports
        }
        lappend budgets [list $group $ports $direction $delay $budget [dict get $clock_of $reference]]
    }
}
foreach check {setup hold} {
    if {![dict exists $uncertainty $check] || ![string is double -strict [dict get $uncertainty $check]]} {
        abort "no $check uncertainty in $budget_file"
    }
}
if {![llength $budgets]} {
    abort "no budget line in $budget_file"
}

# ----------------------------------------------------------------------------
# Flat design
# ----------------------------------------------------------------------------

source scripts/flat_load.tcl

puts "flat_budgets: [llength $budgets] budget lines from $budget_file"

set period_of {}
foreach clock [all_clocks] {
    dict set period_of [get_name $clock] [get_property $clock period]
}

# Times of one clock's rising edge at a pin, from report_arrival,
# report_required or report_slack: {rise_early rise_late fall_early
# fall_late}, with an empty item where a transition has no time.
proc edge_times {command pin corner clock} {
    with_output_to_variable text [list $command -scene $corner -digits 6 $pin]
    set head "([get_name [get_clocks $clock]] ^) "
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string first $head $line] != 0} continue
        if {![regexp {r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> rise_early rise_late fall_early fall_late]} {
            abort "cannot read $command at [get_full_name $pin], $corner: $line"
        }
        return [lmap time [list $rise_early $rise_late $fall_early $fall_late] {
            expr {[string is double -strict $time] ? $time : ""}
        }]
    }
    abort "no $clock time from $command at [get_full_name $pin], $corner"
}

# The earliest or latest of the given items, which must not all be empty
proc extreme {which pin values} {
    set times [lsearch -all -inline -not -exact $values ""]
    if {![llength $times]} {
        abort "no rise or fall time at $pin"
    }
    return [tcl::mathfunc::$which {*}$times]
}

# ----------------------------------------------------------------------------
# Reference register of each partition
# ----------------------------------------------------------------------------

# The partition's sign-off runs each corner alone, so its port delays count
# from the register nearest its own mean at that corner. The same choice is
# made here over the registers of each instance, with clock gates and
# macros left out. A rise at the register is kept as {early late}.
proc partition_references {clock corner} {
    global partitions
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set instance [lindex [split $name /] 0]
        if {$instance ni $partitions} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        lassign [edge_times report_arrival $pin $corner $clock] early late
        if {$early eq "" || $late eq ""} {
            abort "no rising $clock at $name, $corner"
        }
        dict lappend arrivals $instance [list $name $early $late]
    }
    set references {}
    foreach instance $partitions {
        if {![dict exists $arrivals $instance]} {
            abort "$clock reaches no register of $instance"
        }
        set registers [dict get $arrivals $instance]
        set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {
            expr {([lindex $register 1] + [lindex $register 2]) / 2}}]] / [llength $registers]}]
        set best ""
        foreach register $registers {
            lassign $register name early late
            set off [expr {abs(($early + $late) / 2 - $mean)}]
            if {$best eq "" || $off < $best_off} {
                set best $register
                set best_off $off
            }
        }
        dict set references $instance $best
        puts [format "flat_budgets: reference %-8s %-2s %-14s %8.1f %8.1f ps  %s" \
            $clock $corner $instance [lindex $best 1] [lindex $best 2] [lindex $best 0]]
    }
    return $references
}

set references {}
foreach clock [lsort -unique [lmap line $budgets {lindex $line 5}]] {
    foreach corner {SS FF} {
        dict set references $clock $corner [partition_references $clock $corner]
    }
}

# ----------------------------------------------------------------------------
# Budget slack at every partition pin
# ----------------------------------------------------------------------------

# With R the reference register's clock arrival (late at SS, early at FF),
# T the period and u the uncertainty, the partition assumes at its pins:
#   input  -max D  latest arrival     R + D
#   input  -min D  earliest arrival   R + D
#   output -max D  latest required    T + R - D - u(setup)
#   output -min D  earliest required  R - D + u(hold)
# A hierarchical pin holds no time of its own. An input is measured at every
# leaf load of the partition's own net behind the pin, because one top net
# can feed several partitions, and an output at the leaf driver of that net.
# A port bit that synthesis left unconnected inside has nothing to time and
# is listed instead.
proc budget_at {pin direction delay budget clock corner reference} {
    global period_of uncertainty
    set name [get_full_name $pin]
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
        abort "no net inside $name"
    }
    set connected [get_pins -quiet -of_objects $net]
    if {![llength $connected]} {
        return ""
    }
    set leaves {}
    foreach leaf $connected {
        if {[get_property $leaf is_hierarchical]} {
            abort "[get_full_name $leaf] is hierarchical, behind $name"
        }
        set leaf_direction [get_property $leaf direction]
        if {($direction eq "input" && $leaf_direction eq "input")
            || ($direction eq "output" && $leaf_direction in {output bidirect})} {
            lappend leaves $leaf
        }
    }
    if {![llength $leaves]} {
        abort "no leaf [expr {$direction eq "input" ? "load" : "driver"}] behind $name"
    }

    set worst ""
    foreach leaf $leaves {
        set leaf_name [get_full_name $leaf]
        set slacks [edge_times report_slack $leaf $corner $clock]
        switch $direction,$delay {
            input,max {
                set arrival [extreme max $leaf_name [lmap {early late} [edge_times report_arrival $leaf $corner $clock] {set late}]]
                set slack [expr {$reference + $budget - $arrival}]
            }
            input,min {
                set arrival [extreme min $leaf_name [lmap {early late} [edge_times report_arrival $leaf $corner $clock] {set early}]]
                set slack [expr {$arrival - ($reference + $budget)}]
            }
            output,max {
                set required [extreme min $leaf_name [lmap {hold setup} [edge_times report_required $leaf $corner $clock] {set setup}]]
                set slack [expr {$required - ([dict get $period_of $clock] + $reference - $budget - [dict get $uncertainty setup])}]
            }
            output,min {
                set required [extreme max $leaf_name [lmap {hold setup} [edge_times report_required $leaf $corner $clock] {set hold}]]
                set slack [expr {($reference - $budget + [dict get $uncertainty hold]) - $required}]
            }
        }
        set path_slack [extreme min $leaf_name [lmap {hold setup} $slacks {expr {$delay eq "max" ? $setup : $hold}}]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $leaf_name $path_slack]
        }
    }
    return [list {*}$worst [llength $leaves]]
}

set rows {}
foreach line $budgets {
    lassign $line group ports direction delay budget clock
    set corner [expr {$delay eq "max" ? "SS" : "FF"}]
    set worst ""
    set pin_count 0
    set leaf_count 0
    set unconnected {}
    foreach instance $partitions {
        lassign [dict get $references $clock $corner $instance] register early late
        set reference [expr {$delay eq "max" ? $late : $early}]
        set pins {}
        foreach port $ports {
            set matched [get_pins -quiet $instance/$port]
            if {![llength $matched]} {
                abort "$port matches no pin of $instance"
            }
            foreach pin $matched {
                if {[get_property $pin direction] ne $direction} {
                    abort "[get_full_name $pin] is no $direction but carries an $direction budget"
                }
                lappend pins $pin
            }
        }
        foreach pin $pins {
            set found [budget_at $pin $direction $delay $budget $clock $corner $reference]
            if {$found eq ""} {
                dict lappend unconnected [lindex [split [get_full_name $pin] /] 1] $instance
                continue
            }
            lassign $found slack leaf path_slack leaves
            incr pin_count
            incr leaf_count $leaves
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $instance [get_full_name $pin] $leaf $path_slack]
            }
        }
    }
    if {$worst eq ""} {
        abort "$group: no pin of the group is connected inside a partition"
    }
    lassign $worst slack instance pin leaf path_slack
    puts [format "flat_budgets: %-46s %-6s -%-3s %6s ps  %d pins (%d leaf pins) measured, %d unconnected, worst %7.1f ps at %s, flat slack %7.1f ps" \
        $group $direction $delay $budget $pin_count $leaf_count [llength [concat {*}[dict values $unconnected]]] $slack $leaf $path_slack]
    set everywhere {}
    foreach port [lsort -dictionary [dict keys $unconnected]] {
        set instances [dict get $unconnected $port]
        if {[llength $instances] == [llength $partitions]} {
            lappend everywhere $port
        } else {
            puts "flat_budgets:   unconnected inside [join $instances {, }]: $port"
        }
    }
    if {[llength $everywhere]} {
        puts "flat_budgets:   unconnected inside every partition: [join $everywhere { }]"
    }
    lappend rows [list $group $direction $delay $budget $clock $corner $slack $pin $leaf $path_slack $pin_count \
        [llength [concat {*}[dict values $unconnected]]]]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set header {Ports Delay {Budget (ps)} Clock Corner {Budget slack (ps)} {Partition pin} {Leaf pin} {Flat slack (ps)} Measured Unconnected}
set cells [list $header]
foreach row $rows {
    lassign $row group direction delay budget clock corner slack pin leaf path_slack pin_count unconnected_count
    lappend cells [list "``$group``" "$direction -$delay" $budget $clock $corner \
        [format %.1f $slack] "``$pin``" "``$leaf``" [format %.1f $path_slack] $pin_count $unconnected_count]
}
set widths [lmap title $header {string length $title}]
foreach row $cells {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [open $out_dir/budgets.rst w]
foreach row [list rule $header rule {*}[lrange $cells 1 end] rule] {
    if {$row eq "rule"} {
        puts $table $rule
    } else {
        puts $table [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
}
close $table

set negative 0
foreach row $rows {
    if {[lindex $row 6] < 0} {
        incr negative
    }
}
set worst [lindex [lsort -real -index 6 $rows] 0]
puts [format "flat_budgets: %d budget lines measured, %d with negative budget slack, worst %.1f ps (%s %s -%s)" \
    [llength $rows] $negative [lindex $worst 6] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
exit 0
