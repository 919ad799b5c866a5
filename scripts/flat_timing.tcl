# ============================================================================
# flat_timing.tcl: both levels timed flat in one mode
# ============================================================================

source scripts/flat_load.tcl

# ----------------------------------------------------------------------------
# Parasitics that could not be read
# ----------------------------------------------------------------------------

# Tie cells and outputs without loads have no wire to annotate. Any other
# driver without parasitics means that a file did not match its netlist.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {![regexp {^\S+/\w+$} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} continue
    lappend unannotated $name
}

# ----------------------------------------------------------------------------
# Slack by check and corner
# ----------------------------------------------------------------------------

set report [open $out_dir/flat_$mode.txt w]
proc say {text} {
    global report
    puts $text
    puts $report $text
}

# Boundary paths: bus stations into the partitions, Gram gather into
# reduce_invert, coefficient return into the partitions, and the sample
# ports
set partition_inputs  [get_pins -filter "direction == input"  u_partition_*/*]
set partition_outputs [get_pins -filter "direction == output" u_partition_*/*]
set boundary_kinds [list \
    station_to_partition [list -from [get_cells u_station_*] -through $partition_inputs] \
    partition_to_reduce  [list -through $partition_outputs -to [get_cells u_reduce_invert.*]] \
    return_to_partition  [list -from [get_cells u_reduce_invert.*] -through $partition_inputs] \
    partition_to_sample  [list -through $partition_outputs -to [get_ports sample*]]]

# The largest credit that an output delay can get at a corner, so that a
# path short of the worst by less than it is looked at again
proc largest_credit {scene} {
    set credit 0.0
    foreach clock [array names ::port_reference] {
        set credit [expr {max($credit, [reference_spread $clock $scene])}]
    }
    return $credit
}

# The worst path of a selection as sign-off reads it
proc worst_of {selection delay scene} {
    set worst ""
    set paths [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    set bound [expr {[tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]] + [largest_credit $scene]}]
    foreach path [find_timing_paths {*}$selection -path_delay $delay -scenes $scene -slack_max $bound \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [signoff_slack $path $scene]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $path]
        }
    }
    return $worst
}

set failed 0
foreach {check delay corner} {setup max SS hold min SS hold min FF} {
    if {$corner ni $corners} continue
    set worst [worst_of {} $delay $corner]
    if {$worst eq ""} {
        error "no timed path for $check at $corner"
    }
    set total 0.0
    set violators 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [signoff_slack $path $corner]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr violators
        }
    }
    if {[lindex $worst 0] < 0} {
        incr failed
    }
    say [format "flat_timing: %-5s %-5s %-2s  WNS %9.1f ps  TNS %10.1f ps  %6d violating endpoints" \
        $mode $check $corner [lindex $worst 0] $total $violators]

    # Worst path of each kind across a partition boundary
    foreach {kind selection} $boundary_kinds {
        set worst_path [worst_of $selection $delay $corner]
        if {$worst_path eq ""} {
            say "flat_timing: $mode $check $corner: no $kind path"
            incr failed
            continue
        }
        lassign $worst_path slack path
        say [format "flat_timing: %-5s %-5s %-2s  %-22s %9.1f ps  %s -> %s" $mode $check $corner $kind \
            $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}

# The timer's own reports, without the credit at the output ports
report_checks -path_delay max -scenes SS -group_path_count 3 -format end > $out_dir/flat_${mode}_paths.txt
report_checks -path_delay min -scenes FF -group_path_count 3 -format end >> $out_dir/flat_${mode}_paths.txt
report_checks -path_delay max -scenes SS -digits 1 >> $out_dir/flat_${mode}_paths.txt
report_checks -path_delay min -scenes FF -digits 1 >> $out_dir/flat_${mode}_paths.txt

if {[llength $unannotated]} {
    say "flat_timing: $mode: [llength $unannotated] driven nets without parasitics, first [lindex $unannotated 0]"
    incr failed
}
close $report
exit [expr {$failed ? 1 : 0}]
