# ============================================================================
# flat_budgets.tcl: partition port budgets against flat timing
# ============================================================================

# One mode and one corner a session: max budgets at SS, min budgets at FF.
# The rows go to a file that scripts/budget_table.tcl puts together. A
# budget that cannot be read or measured stops the session with exit 1.
proc abort {text} {
    puts "flat_budgets: FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Budget lines of the partition in this mode
# ----------------------------------------------------------------------------

# ports.sdc holds the lines of both modes, and the mode's own file those of
# the core scan chains.
set check_mode $::env(CHECK_MODE)
set budget_files [list constraints/antenna_partition/ports.sdc constraints/antenna_partition/$check_mode.sdc]
if {[info exists ::env(CHECK_PORT_BUDGETS)]} {
    set budget_files $::env(CHECK_PORT_BUDGETS)
}
source scripts/budget_lines.tcl
lassign [budget_lines $budget_files] budgets uncertainty

# ----------------------------------------------------------------------------
# Flat design at one corner
# ----------------------------------------------------------------------------

source scripts/flat_load.tcl

if {[llength $corners] != 1 || $corners ni {SS FF}} {
    abort "one corner a session, SS or FF, not $corners"
}
set corner [lindex $corners 0]
set delay_here [dict get {SS max FF min} $corner]
puts "flat_budgets: [llength $budgets] budget lines from $budget_files, $check_mode mode, -$delay_here lines at $corner"

set period_of {}
foreach clock [all_clocks] {
    dict set period_of [get_name $clock] [get_property $clock period]
}

# ----------------------------------------------------------------------------
# Reference register of each partition
# ----------------------------------------------------------------------------

# The partition's sign-off counts its port delays from the register nearest
# its own mean at the corner of the session. The same choice is made here
# over the registers of each instance, with clock gates and macros left out,
# midway between each register's early and late arrival.
proc partition_references {clock} {
    global partitions
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set instance [lindex [split $name /] 0]
        if {$instance ni $partitions} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            abort "no rising $clock at $name"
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
            $clock $::corner $instance [lindex $best 1] [lindex $best 2] [lindex $best 0]]
    }
    return $references
}

set references {}
foreach clock [lsort -unique [lmap line $budgets {lindex $line 5}]] {
    dict set references $clock [partition_references $clock]
}

# ----------------------------------------------------------------------------
# Budget slack at every partition pin
# ----------------------------------------------------------------------------

# With R the reference register's clock arrival (late at SS, early at FF,
# the sides on which sign-off's timer takes a reference pin), T the period
# and u the uncertainty, the partition assumes at its pins:
#   input  -max D  latest arrival     R + D
#   input  -min D  earliest arrival   R + D
#   output -max D  latest required    T + R - D - u(setup)
#   output -min D  earliest required  R - D + u(hold)
# Arrival A and required time Q are read at the leaf pin on the timer's
# paths of the line's clock. A path that ends at an output delay of the top
# takes the reference spread, as sign-off times it. A hierarchical pin holds
# no time of its own: an input is measured at every leaf load of the
# partition's own net behind the pin, because one top net can feed several
# partitions, and an output at the leaf driver of that net. A port bit that
# synthesis left unconnected inside has nothing to time and is listed.
proc budget_at {pin direction delay budget clock reference} {
    global period_of uncertainty corner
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
        set times {}
        set path_slack ""
        foreach path [find_timing_paths -through $leaf -path_delay $delay -scenes $corner \
                          -group_path_count 100 -endpoint_path_count 1] {
            set side [expr {$direction eq "input" ? [$path source_clk] : [$path target_clk]}]
            if {[catch {get_name $side} side_name] || $side_name ne $clock} continue
            set credit [expr {[signoff_slack $path $corner] - [get_property $path slack]}]
            foreach point [get_property $path points] {
                if {[$point pin] ne $leaf} continue
                if {$direction eq "input"} {
                    lappend times [sta::time_sta_ui [$point arrival]]
                } elseif {$delay eq "max"} {
                    lappend times [expr {[sta::time_sta_ui [$point required]] + $credit}]
                } else {
                    lappend times [expr {[sta::time_sta_ui [$point required]] - $credit}]
                }
            }
            set slack [signoff_slack $path $corner]
            if {$path_slack eq "" || $slack < $path_slack} {
                set path_slack $slack
            }
        }
        if {![llength $times]} {
            abort "no $clock path through $leaf_name at $corner"
        }
        switch $direction,$delay {
            input,max {
                set slack [expr {$reference + $budget - [tcl::mathfunc::max {*}$times]}]
            }
            input,min {
                set slack [expr {[tcl::mathfunc::min {*}$times] - ($reference + $budget)}]
            }
            output,max {
                set slack [expr {[tcl::mathfunc::min {*}$times] - ([dict get $period_of $clock] + $reference - $budget - [dict get $uncertainty setup])}]
            }
            output,min {
                set slack [expr {($reference - $budget + [dict get $uncertainty hold]) - [tcl::mathfunc::max {*}$times]}]
            }
        }
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $leaf_name $path_slack]
        }
    }
    return [list {*}$worst [llength $leaves]]
}

set rows {}
set index 0
foreach line $budgets {
    lassign $line group ports direction delay budget clock
    incr index
    if {$delay ne $delay_here} continue
    set worst ""
    set pin_count 0
    set leaf_count 0
    set unconnected {}
    set by_instance {}
    foreach instance $partitions {
        lassign [dict get $references $clock $instance] register early late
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
        set instance_worst ""
        foreach pin $pins {
            set found [budget_at $pin $direction $delay $budget $clock $reference]
            if {$found eq ""} {
                dict lappend unconnected [lindex [split [get_full_name $pin] /] 1] $instance
                continue
            }
            lassign $found slack leaf path_slack leaves
            incr pin_count
            incr leaf_count $leaves
            if {$instance_worst eq "" || $slack < $instance_worst} {
                set instance_worst $slack
            }
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $instance [get_full_name $pin] $leaf $path_slack]
            }
        }
        if {$instance_worst ne ""} {
            lappend by_instance [format %.1f $instance_worst]
        } else {
            lappend by_instance -
        }
    }
    if {$worst eq ""} {
        abort "$group: no pin of the group is connected inside a partition"
    }
    lassign $worst slack instance pin leaf path_slack
    set leg [expr {$delay eq "max" ? $budget - $slack : $budget + $slack}]
    puts [format "flat_budgets: %-46s %-6s -%-3s %6s ps  %d pins (%d leaf pins) measured, %d unconnected, worst %7.1f ps at %s, flat slack %7.1f ps" \
        $group $direction $delay $budget $pin_count $leaf_count [llength [concat {*}[dict values $unconnected]]] $slack $leaf $path_slack]
    puts "flat_budgets:   budget slack by instance, P0 to P7: [join $by_instance { }] ps"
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
    lappend rows [list $index $group $check_mode $direction $delay $budget $clock $corner [format %.1f $leg] [format %.1f $slack] \
        $pin $leaf [format %.1f $path_slack] $pin_count [llength [concat {*}[dict values $unconnected]]] $by_instance]
}

set rows_file [open $out_dir/budgets_${check_mode}_$corner.rows w]
foreach row $rows {
    puts $rows_file $row
}
close $rows_file
set negative [llength [lmap row $rows {expr {[lindex $row 9] < 0 ? 1 : [continue]}}]]
puts "flat_budgets: [llength $rows] budget lines measured in $check_mode mode at $corner, $negative with negative budget slack"
exit 0
