# ============================================================================
# port_skew.tcl: clock insertion at the port registers of both levels
# ============================================================================

if {!$::env(CHECK_CLOCK_TREE)} {
    puts "port_skew: verdict FAIL, no clock tree in the netlists read"
    exit 1
}
source scripts/flat_load.tcl

# Insertion target and tolerance at the port registers by corner, in ps
set targets {
    SS {650 30}
    TT {515 25}
    FF {435 20}
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# North inputs end at their registers, and north outputs and the eight
# sample ports start at theirs. cu_out_ready enables a clock gate and has
# no register.
set inputs  [get_ports {sym_* chan_valid chan_first chan_data* cu_in_valid cu_in_data*}]
set outputs [get_ports {chan_ready cu_in_ready cu_out_valid cu_out_data* sample*}]

set registers {}
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}
if {[dict size $registers] == 0} {
    error "no port registers found"
}

# ----------------------------------------------------------------------------
# Insertion by corner
# ----------------------------------------------------------------------------

set report [open $out_dir/port_skew.txt w]
set failed 0
set figures {}
dict for {corner target} $targets {
    lassign $target insertion tolerance
    set arrivals {}
    foreach name [dict keys $registers] {
        lassign [register_arrivals [get_cells $name] core_clk $corner] early late
        lappend arrivals [list [expr {($early + $late) / 2}] $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_name
    lassign [lindex $arrivals end] latest latest_name
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals {lindex $item 0}]] / [llength $arrivals]}]
    set outside [llength [lmap item $arrivals {
        expr {abs([lindex $item 0] - $insertion) > $tolerance ? 1 : [continue]}
    }]]
    if {$outside} {
        incr failed
    }
    set line [format "port_skew: %-2s %4d port registers, insertion mean %.1f ps, %.1f to %.1f ps, skew %.1f ps, target %d +/- %d ps, %d outside" \
        $corner [llength $arrivals] $mean $earliest $latest [expr {$latest - $earliest}] $insertion $tolerance $outside]
    puts $line
    puts $report $line
    lappend figures [format "%s %.1f ps mean, skew %.1f ps (%d +/- %d ps)" $corner $mean [expr {$latest - $earliest}] $insertion $tolerance]
    puts $report "    earliest $earliest_name"
    puts $report "    latest   $latest_name"
}
close $report
puts "port_skew: verdict [expr {$failed ? "FAIL" : "PASS"}], insertion at [llength $arrivals] port registers [join $figures {, }]"
exit [expr {$failed ? 1 : 0}]
