# ============================================================================
# check_outline.tcl: utilization, channels and strip aspect
# ============================================================================

# Usage: tclsh scripts/check_outline.tcl STAGE FLOORPLAN_LOG PARTITION_DEF TOP_DEF
# The utilization comes from the floorplan check's own line, and the
# channels and the aspect from the two DEFs.
lassign $argv stage floorplan_log partition_def top_def

set utilization_limit 53.0
set channel_limit     10.0
set aspect_target     6.0
set aspect_tolerance  0.10

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
}

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# The floorplan check measures a routed layout and estimates a placed one,
# deciding by whether the nets carry wires.
set floorplan_text [read_file $floorplan_log]
if {[regexp {utilization ([\d.]+)% routed, target} $floorplan_text -> utilization]} {
    set basis "routed, $stage"
} elseif {[regexp {utilization ([\d.]+)% placed, ([\d.]+)% expected routed} $floorplan_text -> placed utilization]} {
    set basis "expected after routing, $placed% placed, $stage"
} else {
    error "no utilization line in $floorplan_log"
}
if {$utilization > $utilization_limit} {
    fault "partition utilization $utilization% over $utilization_limit%"
}

# ----------------------------------------------------------------------------
# Channels and aspect
# ----------------------------------------------------------------------------

proc die_area {text file} {
    if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]
        || ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> x0 y0 x1 y1]} {
        error "no units or die area in $file"
    }
    return [list $dbu [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

lassign [die_area [read_file $partition_def] $partition_def] -> partition_width partition_height
set top_text [read_file $top_def]
lassign [die_area $top_text $top_def] dbu die_width die_height

set placements {}
foreach {whole name x y orient} [regexp -all -inline -- \
        {- (\S+) antenna_partition \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)} $top_text] {
    set width [expr {$orient in {E W FE FW} ? $partition_height : $partition_width}]
    lappend placements [list [expr {double($x) / $dbu}] $width $name]
}
if {[llength $placements] != 8} {
    error "[llength $placements] partitions placed in $top_def, not 8"
}
set placements [lsort -real -index 0 $placements]
set widest 0.0
set narrowest 1e9
for {set index 1} {$index < 8} {incr index} {
    lassign [lindex $placements [expr {$index - 1}]] west_x west_width west_name
    lassign [lindex $placements $index] east_x east_width east_name
    set channel [expr {$east_x - $west_x - $west_width}]
    if {$channel > $widest} {
        set widest $channel
    }
    if {$channel < $narrowest} {
        set narrowest $channel
    }
    if {$channel < 0} {
        fault [format "%s overlaps %s by %.2f um" $west_name $east_name [expr {-$channel}]]
    } elseif {$channel > $channel_limit} {
        fault [format "channel %s to %s is %.2f um, over %.0f um" $west_name $east_name $channel $channel_limit]
    }
}

set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $aspect_target - 1) > $aspect_tolerance} {
    fault [format "strip aspect %.2f:1, not within %.0f%% of %.0f:1" $aspect [expr {100 * $aspect_tolerance}] $aspect_target]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach text $faults {
    puts "check-outline: FAIL $text"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts [format "check-outline: %s, partition utilization %.1f%% %s (limit %.0f%%), channels %.2f to %.2f um (limit %.0f um), strip %.2f x %.2f um, aspect %.2f:1" \
    $verdict $utilization $basis $utilization_limit $narrowest $widest $channel_limit $die_width $die_height $aspect]
exit [expr {[llength $faults] ? 1 : 0}]
