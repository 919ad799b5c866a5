# ============================================================================
# clock_arrivals.tcl: core_clk arrivals along the trunk and at the port registers
# ============================================================================
#
# A report, not a check: it prints the arrival of core_clk at the output of every
# trunk buffer, hub, tap and strip delay buffer of the top, and the mean, earliest
# and latest insertion of the port registers that check-port-skew measures, grouped
# by partition instance and the top's own. Run it with CHECK_CORNERS set to one
# corner, so that each corner is timed in a session of its own. A trunk cell or a
# group without an arrival stops it with an error.
source scripts/flat_load.tcl

if {[llength $corners] != 1} {
    error "clock_arrivals: one corner a session, got '$corners'"
}
set corner [lindex $corners 0]

set trunk [get_cells {clock_trunk_* strip_clock_delay_*}]
if {[llength $trunk] == 0} {
    error "clock_arrivals: no trunk cell found"
}
foreach cell $trunk {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "clock_arrivals: no arrival at [get_full_name $pin]"
    }
    puts [format "clock_arrivals: %s trunk %-34s late %6.1f ps  early %6.1f ps" $corner [get_full_name $pin] $late $early]
}

# The port registers, as check-port-skew finds them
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
    error "clock_arrivals: no port registers found"
}
set groups {}
foreach name [dict keys $registers] {
    lassign [register_arrivals [get_cells $name] core_clk $corner] early late
    set group [expr {[string match u_partition_* $name] ? [lindex [split $name /] 0] : "top"}]
    dict lappend groups $group [expr {($early + $late) / 2}]
}
foreach group [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $group]]
    puts [format "clock_arrivals: %s port registers %-14s %3d  mean %6.1f ps  %6.1f to %6.1f ps" $corner $group \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
}
