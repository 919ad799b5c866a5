# ============================================================================
# bus_plan.tcl: top bus legs measured on the routed layout
# ============================================================================

source flow/common/kit.tcl

proc fail {message} {
    puts "bus_plan: FAIL $message"
    exit 1
}

proc add_to {table_name key value} {
    upvar $table_name table
    if {[dict exists $table $key]} {
        set value [expr {[dict get $table $key] + $value}]
    }
    dict set table $key $value
}

# ----------------------------------------------------------------------------
# Legs
# ----------------------------------------------------------------------------

# Each leg is bus, leg, source patterns, sink patterns. A pattern is a Tcl
# glob over the layout's names, either INSTANCE/PIN or a port. Every pattern
# must take part in its leg.
set legs {
    "scaled symbols"     "scaler to west station"
        {u_symbol_scaler.*/*}               {u_station_symbol_west.*/*}
    "scaled symbols"     "scaler to east station"
        {u_symbol_scaler.*/*}               {u_station_symbol_east.*/*}
    "scaled symbols"     "west station to P0-P3"
        {u_station_symbol_west.*/*}         {u_partition_[0-3]/sym_*}
    "scaled symbols"     "east station to P4-P7"
        {u_station_symbol_east.*/*}         {u_partition_[4-7]/sym_*}
    "channels"           "distributor to west station"
        {u_channel_distributor.*/*}         {u_station_channel_west.*/*}
    "channels"           "distributor to east station"
        {u_channel_distributor.*/*}         {u_station_channel_east.*/*}
    "channels"           "west station to P0-P3"
        {u_station_channel_west.*/*}        {u_partition_[0-3]/chan_*}
    "channels"           "east station to P4-P7"
        {u_station_channel_east.*/*}        {u_partition_[4-7]/chan_*}
    "credits"            "P0-P3 to west station"
        {u_partition_[0-3]/chan_credit}     {u_station_credit_west.*/*}
    "credits"            "P4-P7 to east station"
        {u_partition_[4-7]/chan_credit}     {u_station_credit_east.*/*}
    "credits"            "west station to distributor"
        {u_station_credit_west.*/*}         {u_channel_distributor.*/*}
    "credits"            "east station to distributor"
        {u_station_credit_east.*/*}         {u_channel_distributor.*/*}
    "core reset"         "synchronizer to stations"
        {u_core_reset_sync.*/*}             {bus_reset_n*/* u_station_*.*/*}
    "core reset"         "bus reset register to stations"
        {bus_reset_n*/*}                    {u_station_symbol_*.*/*}
    "core reset"         "west station to P0-P3"
        {u_station_symbol_west.*/*}         {u_partition_[0-3]/core_rst_n}
    "core reset"         "east station to P4-P7"
        {u_station_symbol_east.*/*}         {u_partition_[4-7]/core_rst_n}
}
for {set index 0} {$index < 8} {incr index} {
    lappend legs "Gram gather" "P$index to reduce_invert" \
        [list u_partition_$index/gram_*] {u_reduce_invert.*/*}
}
lappend legs "coefficient return" "reduce_invert to P0-P7" \
    {u_reduce_invert.*/*} {u_partition_*/inv_*}
for {set index 0} {$index < 8} {incr index} {
    lappend legs "samples" "P$index to south pins" \
        [list u_partition_$index/sample_*] [list sample${index}_*]
}
lappend legs "ring" "ring node to P0" {u_ring_node.*/*} {u_partition_0/ring_in_*}
for {set index 0} {$index < 7} {incr index} {
    lappend legs "ring" "P$index to P[expr {$index + 1}]" \
        [list u_partition_$index/ring_out_*] [list u_partition_[expr {$index + 1}]/ring_in_*]
}
lappend legs "ring" "P7 to east pins" {u_partition_7/ring_out_*} {ring_out_*}
lappend legs "ring" "reset synchronizer to P0-P7" {u_ring_reset_sync.*/*} {u_partition_*/ring_rst_n}
lappend legs "scan chains 0-4" "west pins to P0" {scan_in*} {u_partition_0/scan_in*}
for {set index 0} {$index < 7} {incr index} {
    lappend legs "scan chains 0-4" "P$index to P[expr {$index + 1}]" \
        [list u_partition_$index/scan_out*] [list u_partition_[expr {$index + 1}]/scan_in*]
}
lappend legs "scan chains 0-4" "P7 to east pins" {u_partition_7/scan_out*} {scan_out*}

# Clock and scan pins of the cells are no part of a bus. The reset's
# source register counts as a station, since it is a pipeline stage of
# that bus. Repair names its hold buffers hold<N>.
set skipped_pins     {CLK SE SI}
set repeater_masters {BUF* HB* INV*}
set station_units    {u_station_* bus_reset_n*}
set hold_buffers     hold*

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc require {file what} {
    if {![file isfile $file]} {
        fail "$what $file is missing"
    }
}

foreach name {CHECK_OUT CHECK_MODE CHECK_TOP_DEF CHECK_PARTITION_LEF CHECK_TOP_NETLIST
              CHECK_PARTITION_NETLIST CHECK_TOP_PARASITICS CHECK_PARTITION_PARASITICS} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set out_dir $::env(CHECK_OUT)

set def_file       $::env(CHECK_TOP_DEF)
set partition_lef  $::env(CHECK_PARTITION_LEF)
require $def_file "routed top DEF"
require $partition_lef "partition LEF"
require $::env(CHECK_TOP_NETLIST) "top netlist"
require $::env(CHECK_PARTITION_NETLIST) "partition netlist"
foreach corner {SS TT FF} {
    foreach level {TOP PARTITION} {
        require [string map [list CORNER $corner] $::env(CHECK_${level}_PARASITICS)] "$corner parasitics"
    }
}
set constraints constraints/precoder/$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
    set constraints $::env(CHECK_SDC)
}
require $constraints "constraints"

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# Everything physical is gathered before the netlists are read, because
# linking the flat netlist replaces the block that the DEF built.
read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
read_lef $partition_lef
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set routing_levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set routing_levels [$layer getName] [$layer getRoutingLevel]
    }
}

# Partition footprints and the highest layer that each one blocks
set footprints {}
set partition_top_level 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    dict set footprints [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach obstruction [$master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            set partition_top_level [expr {max($partition_top_level, [$layer getRoutingLevel])}]
        }
    }
}
if {![dict size $footprints]} {
    fail "no partition in $def_file"
}
set partition_low  [tcl::mathfunc::min {*}[lmap box [dict values $footprints] {lindex $box 1}]]
set partition_high [tcl::mathfunc::max {*}[lmap box [dict values $footprints] {lindex $box 3}]]

# Cells by unit, the part of the name before the first dot
set units {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    set name [$inst getName]
    set dot [string first . $name]
    dict lappend units [expr {$dot < 0 ? $name : [string range $name 0 $dot-1]}] $inst
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
    global repeater_masters
    set master [[$inst getMaster] getName]
    foreach pattern $repeater_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The driving pin of a net as {name instance}, with no instance for a port
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            return [list [$inst getName]/[[$iterm getMTerm] getName] $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list [$bterm getName] ""]
        }
    }
    return {"" ""}
}

# Walks back from a net through buffers and inverters to the first driver
# that is a source, or gives up at any other cell and at the sinks' own
# cells. Returns the source pin, the nets with their drivers, and the
# repeaters passed.
proc trace {net sources sink_cells} {
    set nets {}
    set repeaters {}
    while {$net ne "NULL"} {
        lassign [driver $net] name inst
        if {$name eq ""} break
        lappend nets [$net getName] $name
        if {[matches $name $sources]} {
            return [list $name $nets $repeaters]
        }
        if {$inst eq "" || ![is_repeater $inst] || [matches $name $sink_cells]} break
        lappend repeaters [$inst getName]
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return [list "" $nets $repeaters]
}

# Sink candidates of a pattern: {name net} of input pins and output ports
proc sink_pins {pattern} {
    global block units skipped_pins
    set found {}
    if {[string first / $pattern] < 0} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
            if {[string match $pattern [$bterm getName]]} {
                lappend found [list [$bterm getName] [$bterm getNet]]
            }
        }
        return $found
    }
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 $slash-1]
    set pin_pattern  [string range $pattern $slash+1 end]
    set dot [string first . $inst_pattern]
    set unit_pattern [expr {$dot < 0 ? $inst_pattern : [string range $inst_pattern 0 $dot-1]}]
    foreach unit [dict keys $units $unit_pattern] {
        foreach inst [dict get $units $unit] {
            if {![string match $inst_pattern [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal] || $pin in $skipped_pins || ![string match $pin_pattern $pin]} continue
                if {[$iterm getNet] eq "NULL"} continue
                lappend found [list [$inst getName]/$pin [$iterm getNet]]
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Wires end on pin shapes that reach 0.084 um into a partition, so a
# footprint is taken 0.1 um inside the partition's edge.
set pin_depth [expr {int(0.1 * $dbu)}]

# Wire per layer of a net, in um, with the part over a partition's
# footprint and where the rest runs. A segment's length is its long side
# less its width, which the default end extension adds.
proc net_wires {net} {
    global dbu footprints partition_low partition_high pin_depth
    set layers {}
    set over {}
    set regions {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list $layers $over $regions]
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [$shapes isPatch]} continue
        set layer [[$shape getTechLayer] getName]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        set width [expr {min($x1 - $x0, $y1 - $y0)}]
        set length [expr {max($x1 - $x0, $y1 - $y0) - $width}]
        if {$length <= 0} continue
        add_to layers $layer [expr {double($length) / $dbu}]

        # Centre line, clipped to each footprint less the pins' depth
        set half [expr {$width / 2}]
        lassign [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y1 - $half}]] a0 b0 a1 b1
        dict for {name box} $footprints {
            lassign $box p0 q0 p1 q1
            set cut_x [expr {min($a1, $p1 - $pin_depth) - max($a0, $p0 + $pin_depth)}]
            set cut_y [expr {min($b1, $q1 - $pin_depth) - max($b0, $q0 + $pin_depth)}]
            if {$cut_x < 0 || $cut_y < 0} continue
            add_to over $layer [expr {double(max($cut_x, $cut_y)) / $dbu}]
        }
        set middle [expr {($b0 + $b1) / 2}]
        if {$middle >= $partition_high - $pin_depth} {
            set region strip
        } elseif {$middle <= $partition_low + $pin_depth} {
            set region "south band"
        } else {
            set region channels
        }
        add_to regions $region [expr {double($length) / $dbu}]
    }
    return [list $layers $over $regions]
}

# ----------------------------------------------------------------------------
# Legs on the layout
# ----------------------------------------------------------------------------

set traces {}
set wires {}
set results {}
foreach {bus leg sources sinks} $legs {
    set key "$bus, $leg"
    set leg_sinks {}
    set leg_nets {}
    set leg_drivers {}
    set leg_repeaters {}
    set origins {}
    set dropped {}
    set used {}
    set sink_cells {}
    foreach pattern $sinks {
        set slash [string last / $pattern]
        if {$slash > 0} {
            lappend sink_cells [string range $pattern 0 $slash]*
        }
    }
    foreach pattern $sinks {
        set candidates [sink_pins $pattern]
        if {![llength $candidates]} {
            fail "$key: sink pattern $pattern matches no net in $def_file"
        }
        foreach pin $candidates {
            lassign $pin sink net
            set trace_key [list [$net getName] $sources $sink_cells]
            if {![dict exists $traces $trace_key]} {
                dict set traces $trace_key [trace $net $sources $sink_cells]
            }
            lassign [dict get $traces $trace_key] origin nets repeaters
            if {$origin eq ""} {
                set stop [lindex $nets end]
                if {![matches $stop $sink_cells]} {
                    regexp {^[^./\[]+} $stop stop
                    dict incr dropped $stop
                }
                continue
            }
            dict set used $pattern 1
            foreach source $sources {
                if {[string match $source $origin]} {
                    dict set used $source 1
                }
            }
            lappend leg_sinks $sink
            dict set origins $origin 1
            foreach {net_name driver_pin} $nets {
                dict set leg_nets $net_name 1
                dict set leg_drivers $driver_pin 1
            }
            foreach repeater $repeaters {
                dict set leg_repeaters $repeater 1
            }
        }
    }
    foreach pattern $sinks {
        if {![dict exists $used $pattern]} {
            fail "$key: sink pattern $pattern matches no net driven from $sources in $def_file"
        }
    }
    foreach pattern $sources {
        if {![dict exists $used $pattern]} {
            fail "$key: source pattern $pattern matches no net that reaches $sinks in $def_file"
        }
    }

    # Wire of the leg's nets
    set layers {}
    set over {}
    set regions {}
    set longest 0.0
    set longest_net ""
    foreach net_name [dict keys $leg_nets] {
        if {![dict exists $wires $net_name]} {
            dict set wires $net_name [net_wires [$block findNet $net_name]]
        }
        lassign [dict get $wires $net_name] net_layers net_over net_regions
        if {![dict size $net_layers]} {
            fail "$key: net $net_name has no routed wire in $def_file"
        }
        set length 0.0
        dict for {layer value} $net_layers {
            add_to layers $layer $value
            set length [expr {$length + $value}]
        }
        dict for {layer value} $net_over {
            add_to over $layer $value
        }
        dict for {region value} $net_regions {
            add_to regions $region $value
        }
        if {$length > $longest} {
            set longest $length
            set longest_net $net_name
        }
    }

    # Stations at either end, placed at the mean of their cells
    set stations {}
    foreach name [concat [dict keys $origins] $leg_sinks] {
        set unit [lindex [split $name ./] 0]
        if {![matches $unit $station_units] || [dict exists $stations $unit]} continue
        set x 0.0
        set y 0.0
        set count 0
        foreach inst [dict get $units $unit] {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr count
        }
        dict set stations $unit [list [expr {$x / $count}] [expr {$y / $count}]]
    }

    # Need of a feedthrough, from where the wire runs
    set low_layers {}
    dict for {layer value} $over {
        if {[dict get $routing_levels $layer] <= $partition_top_level && $value > 0} {
            lappend low_layers [format "%s %.1f um" $layer $value]
        }
    }
    if {[llength $low_layers]} {
        set reason "needed, over a partition on [join $low_layers {, }]"
    } elseif {[dict size $over]} {
        set reason "none, crosses partitions on [join [dict keys $over] {, }]"
    } else {
        set reason "none, [join [dict keys [lsort -stride 2 -index 1 -real -decreasing $regions]] { and }]"
    }

    dict set results $key [dict create bus $bus leg $leg sinks $leg_sinks origins [dict keys $origins] \
        nets [dict keys $leg_nets] drivers [dict keys $leg_drivers] repeaters [dict keys $leg_repeaters] \
        layers $layers over $over longest $longest longest_net $longest_net stations $stations \
        reason $reason regions $regions dropped $dropped]
    puts [format "bus_plan: %-45s %4d sinks %4d nets %4d repeaters, longest net %6.1f um" \
        $key [llength $leg_sinks] [dict size $leg_nets] [dict size $leg_repeaters] $longest]
}

# ----------------------------------------------------------------------------
# Flat netlist with sign-off's parasitics
# ----------------------------------------------------------------------------

# The routed levels have their clock trees.
set ::env(CHECK_CLOCK_TREE) 1
source scripts/flat_load.tcl

# A leg's driver without parasitics means that the files do not match.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [split $annotation "\n"] {
    dict set unannotated [string trim $line] 1
}

# Partition pins that a path enters and leaves without a register, asked
# pin by pin only where the partition has such a path at all
proc crossing {inputs outputs} {
    llength [find_timing_paths -through $inputs -through $outputs -path_delay max \
                 -group_path_count 1 -endpoint_path_count 1]
}

set feedthroughs {}
foreach partition [dict keys $footprints] {
    set inputs  [get_pins -quiet $partition/* -filter "direction == input"]
    set outputs [get_pins -quiet $partition/* -filter "direction == output"]
    if {![crossing $inputs $outputs]} continue
    foreach pin $inputs {
        if {[crossing $pin $outputs]} {
            dict set feedthroughs [get_full_name $pin] 1
        }
    }
    foreach pin $outputs {
        if {[crossing $inputs $pin]} {
            dict set feedthroughs [get_full_name $pin] 1
        }
    }
}

proc sta_pin {name} {
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} {
        return [get_ports -quiet $escaped]
    }
    return [get_pins -quiet $escaped]
}

# ----------------------------------------------------------------------------
# Stage slack of each leg
# ----------------------------------------------------------------------------

dict for {key result} $results {
    foreach driver [dict get $result drivers] {
        if {[dict exists $unannotated $driver]} {
            fail "$key: driver $driver has no parasitics"
        }
    }
    set pins {}
    foreach sink [dict get $result sinks] {
        set pin [sta_pin $sink]
        if {$pin eq ""} {
            fail "$key: $sink of the layout is not in the netlist"
        }
        lappend pins $pin
    }
    foreach {check delay scene} {setup max SS hold min FF} {
        set worst ""
        foreach path [find_timing_paths -through $pins -path_delay $delay -scenes $scene \
                          -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set path_ends "$start -> [get_full_name [get_property $path endpoint]]"
            }
        }
        if {$worst eq ""} {
            fail "$key: no timed $check path at $scene"
        }
        dict set results $key $check $worst
        dict set results $key ${check}_path $path_ends
    }
    set ours {}
    foreach pin [concat [dict get $result sinks] [dict get $result origins]] {
        if {[dict exists $feedthroughs $pin]} {
            lappend ours $pin
        }
    }
    if {[llength $ours]} {
        dict set results $key reason "[llength $ours] pins: [join $ours {, }]"
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set layer_names {}
foreach name [dict keys $routing_levels] {
    foreach result [dict values $results] {
        if {[dict exists [dict get $result layers] $name]} {
            lappend layer_names $name
            break
        }
    }
}

proc length_text {value} {
    if {$value eq ""} {
        return ""
    }
    if {$value < 9.95} {
        return [format "%.1f" $value]
    }
    set digits [format "%.0f" $value]
    while {[regsub {^(\d+)(\d{3})} $digits {\1,\2} digits]} {}
    return $digits
}

# Table rows. A cell of several lines runs on below its row.
set header [concat {Bus Leg Bits} $layer_names \
    {Repeaters {For hold} {Longest net} Stations Feedthrough {Setup SS} {Hold FF}}]
set units_row [concat {{} {} {}} [lrepeat [llength $layer_names] (um)] {{} {} (um) {(um, um)} {} (ps) (ps)}]
set rows {}
dict for {key result} $results {
    set row [list [dict get $result bus] [dict get $result leg] [llength [dict get $result origins]]]
    foreach layer $layer_names {
        set layers [dict get $result layers]
        lappend row [length_text [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : ""}]]
    }
    set station_lines {}
    dict for {station place} [dict get $result stations] {
        lappend station_lines [format "%s (%.1f, %.1f)" $station {*}$place]
    }
    if {![llength $station_lines]} {
        set station_lines none
    }
    set repeaters [dict get $result repeaters]
    lappend row [llength $repeaters] [llength [lsearch -all $repeaters $hold_buffers]] \
        [length_text [dict get $result longest]] \
        [join $station_lines "\n"] [dict get $result reason] \
        [format "%.1f" [dict get $result setup]] [format "%.1f" [dict get $result hold]]
    lappend rows $row
}

set widths {}
for {set column 0} {$column < [llength $header]} {incr column} {
    set width 0
    foreach row [concat [list $header $units_row] $rows] {
        foreach line [split [lindex $row $column] "\n"] {
            set width [expr {max($width, [string length $line])}]
        }
    }
    lappend widths $width
}
proc table_line {widths cells} {
    set text {}
    foreach width $widths cell $cells {
        lappend text [format "%-*s" $width $cell]
    }
    return [string trimright [join $text "  "]]
}
set rule [table_line $widths [lmap width $widths {string repeat = $width}]]

set rst [open $out_dir/bus_plan.rst w]
puts $rst ".. Generated by scripts/bus_plan.tcl from [file normalize $def_file]. Edit the script, not this file."
puts $rst ""
puts $rst $rule
puts $rst [table_line $widths $header]
puts $rst [table_line $widths $units_row]
puts $rst $rule
foreach row $rows {
    set height 1
    foreach cell $row {
        set height [expr {max($height, [llength [split $cell "\n"]])}]
    }
    for {set line 0} {$line < $height} {incr line} {
        puts $rst [table_line $widths [lmap cell $row {lindex [split $cell "\n"] $line}]]
    }
}
puts $rst $rule
close $rst

# Details for review: ends, worst paths and cells dropped from each leg
set details [open $out_dir/bus_plan.txt w]
dict for {key result} $results {
    puts $details $key
    puts $details "    ends       [llength [dict get $result origins]] drivers, [llength [dict get $result sinks]] sinks"
    puts $details "    nets       [llength [dict get $result nets]], longest [dict get $result longest_net]"
    puts $details "    layers     [dict get $result layers]"
    puts $details "    over       [dict get $result over]"
    puts $details "    regions    [dict get $result regions]"
    puts $details "    repeaters  [lsort [dict get $result repeaters]]"
    puts $details "    setup SS   [format %.1f [dict get $result setup]] ps, [dict get $result setup_path]"
    puts $details "    hold FF    [format %.1f [dict get $result hold]] ps, [dict get $result hold_path]"
    puts $details "    not in leg [dict get $result dropped]"
}
puts $details "partitions: [dict size $footprints], blocking routing levels up to $partition_top_level"
puts $details "partition pins passed without a register: [llength [dict keys $feedthroughs]]"
close $details

puts "bus_plan: [dict size $results] legs measured, table in $out_dir/bus_plan.rst"
