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

proc slack_of {path} {
    get_property $path slack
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

set failed 0
foreach {check delay corner} {setup max SS hold min SS hold min FF} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [slack_of $path]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    set total 0.0
    set violators 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [slack_of $path]}]
        incr violators
    }
    if {$worst eq ""} {
        error "no timed path for $check at $corner"
    }
    if {$worst < 0} {
        incr failed
    }
    say [format "flat_timing: %-5s %-5s %-2s  WNS %9.1f ps  TNS %10.1f ps  %6d violating endpoints" \
        $mode $check $corner $worst $total $violators]

    # Worst path of each kind across a partition boundary
    foreach {kind selection} $boundary_kinds {
        set worst_path ""
        foreach path [find_timing_paths {*}$selection -path_delay $delay -scenes $corner -group_path_count 1] {
            if {$worst_path eq "" || [slack_of $path] < [slack_of $worst_path]} {
                set worst_path $path
            }
        }
        if {$worst_path eq ""} {
            say "flat_timing: $mode $check $corner: no $kind path"
            incr failed
            continue
        }
        say [format "flat_timing: %-5s %-5s %-2s  %-22s %9.1f ps  %s -> %s" $mode $check $corner $kind \
            [slack_of $worst_path] [get_full_name [get_property $worst_path startpoint]] \
            [get_full_name [get_property $worst_path endpoint]]]
    }
}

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
