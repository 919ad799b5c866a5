# ============================================================================
# cell_count.tcl: cells of a level by origin
# ============================================================================

source flow/common/kit.tcl
set level  $::env(COUNT_LEVEL)
set layout $::env(COUNT_LAYOUT)

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
if {$level eq "precoder"} {
    read_lef [file dirname [file dirname $layout]]/antenna_partition/views/antenna_partition.lef
}

# A routed layout is read as DEF, a synthesized netlist as Verilog.
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    # Only the masters are needed, so the missing timing views don't matter.
    suppress_message ORD 2011
    read_verilog $layout
    link_design $level
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    error "cell_count: $layout holds no design $level"
}

# ----------------------------------------------------------------------------
# Categories
# ----------------------------------------------------------------------------

# First match wins. Each rule gives whether the flow's placed-cell figure
# counts the category (flow/common/report.tcl leaves out blocks, spacers and
# taps) and its test. Added cells are found by the names that their step
# writes:
#   spares.tcl            spare_c* (ties, gates and flops)
#   buffer_ports          inputN, outputN
#   port_buffers.tcl      port_buffer_*
#   tree builder          clkbuf_*, clkload*
#   top clock trunk       clock_trunk_*, strip_clock_delay_*
#   cts.tcl               memory_clock*
#   hold repair           holdN
#   wire-length repair    max_lengthN
#   slew, load and setup  load_slewN, rebufferN, splitN, wireN
#   rebuilt cones         remapN
# Registers and clock gates are found by master: synthesis maps registers
# to DFFHQN, which the floorplan swaps for SDFH. Logic is what synthesis
# names, with a module path or a number. Spares come before every rule by
# name or master, since their flops are SDFH and their ties would fall in
# other.
set rules {
    blocks            0  {[$master isBlock]}
    taps              0  {[$master getType] eq "CORE_WELLTAP"}
    fill              0  {[$master getType] eq "CORE_SPACER"}
    spares            1  {[string match spare_c* $name]}
    "port buffers"    1  {[regexp {^(input\d+|output\d+|port_buffer_)} $name]}
    "clock tree"      1  {[regexp {^(clkbuf_|clkload|clock_trunk_|strip_clock_delay_|memory_clock)} $name]}
    "hold buffers"    1  {[regexp {^hold\d+$} $name]}
    "wire repeaters"  1  {[regexp {^max_length\d+$} $name]}
    "repair buffers"  1  {[regexp {^(load_slew|rebuffer|split|wire)\d+$} $name]}
    "repair logic"    1  {[regexp {^remap\d+$} $name]}
    "scan flops"      1  {[regexp {^(SDFH|DFF)} [$master getName]]}
    "clock gates"     1  {[regexp {^ICG} [$master getName]]}
    logic             1  {[regexp {^_\d+_$|[/.]} $name]}
    other             1  {1}
}
set added {"port buffers" "clock tree" "hold buffers" "wire repeaters" "repair buffers" "repair logic"}

# The unit is the first part of the name: synthesis joins kept modules with
# '/' and flattened ones with '.'. Registers of the level's own module have
# neither, and the gates of a flattened module are only numbered (_123_).
# The six bus stations make one row.
proc unit_of {name} {
    if {[regexp {^_\d+_$} $name]} {
        return ""
    }
    if {[regexp {^([^/.$]+)[/.]} $name -> unit]} {
        return [regsub {^u_station_.*} $unit {u_station_* (bus stations)}]
    }
    return "$::level (own)"
}

set category_of {}
set unit_of_inst {}
set counts {}
foreach {category counted test} $rules {
    dict set counts $category 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    foreach {category counted test} $rules {
        if $test break
    }
    dict set category_of $inst $category
    dict set unit_of_inst $inst [unit_of $name]
}

# ----------------------------------------------------------------------------
# Numbered gates by the unit of their loads
# ----------------------------------------------------------------------------

# Each numbered gate goes to the unit of the nearest named cell that it
# feeds, through other numbered gates and added buffers, searched breadth
# first from every named load at once. Outputs, and the partitions at the
# top, count as the level's own. A tie goes to the load first in the
# database's order, and a gate that feeds no named cell stays "other".
set queue {}
set unloaded [concat taps fill spares other $added]
dict for {inst category} $category_of {
    set unit [dict get $unit_of_inst $inst]
    if {$category in $unloaded || $unit eq ""} continue
    if {$category eq "blocks" && $level eq "precoder"} {
        set unit "$level (own)"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet] $unit
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend queue [$bterm getNet] "$level (own)"
    }
}

# A net's drivers are settled at its first visit, so a net is searched
# once; a net of thousands of loads would otherwise be searched from each.
set passed {}
set searched {}
for {set index 0} {$index < [llength $queue]} {incr index 2} {
    lassign [lrange $queue $index [expr {$index + 1}]] net unit
    if {[dict exists $searched $net]} continue
    dict set searched $net 1
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $passed $driver]} continue
        if {[dict get $unit_of_inst $driver] eq ""} {
            dict set unit_of_inst $driver $unit
        } elseif {[dict get $category_of $driver] ni $added} {
            continue
        }
        dict set passed $driver 1
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend queue [$input getNet] $unit
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set units {}
set registers {}
set block_masters {}
dict for {inst category} $category_of {
    set unit [dict get $unit_of_inst $inst]
    if {$category eq "logic" && $unit eq ""} {
        set category other
    }
    dict incr counts $category
    if {$category eq "logic"} {
        dict incr units $unit
    } elseif {$category in {"scan flops" "clock gates"}} {
        dict incr registers $unit
    } elseif {$category eq "blocks"} {
        dict incr block_masters [[$inst getMaster] getName]
    }
}

proc row {label count {note ""}} {
    puts [format "  %-34s %8d  %s" $label $count $note]
}

set total 0
puts "cell_count: $level, [file tail $layout]"
puts [format "  %-34s %8s  %s" category cells counted]
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    row "logic, $unit" $count yes
    incr total $count
}
foreach {category counted test} $rules {
    if {!$counted || $category eq "logic"} continue
    row $category [dict get $counts $category] yes
    incr total [dict get $counts $category]
}
row total $total
foreach category {taps fill blocks} {
    row $category [dict get $counts $category] no
}

puts "cell_count: scan flops and clock gates by unit"
foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $registers] {
    row $unit $count
}

# ----------------------------------------------------------------------------
# Against the flow's own figure
# ----------------------------------------------------------------------------

# Each stage's report counts placed cells of the layout that it wrote,
# synthesis counts blocks too.
set reports {
    3_global.def   global_report.txt
    3_place.def    place_report.txt
    4_cts.def      cts_report.txt
    5_1_grt.def    global_route_report.txt
    6_final.def    final_report.txt
}
set reference ""
set expected $total
if {[dict exists $reports [file tail $layout]]} {
    set reference [file dirname $layout]/[dict get $reports [file tail $layout]]
} elseif {[file tail $layout] eq "1_synth.v"} {
    set reference [file dirname $layout]/synth_results.rpt
    set expected [expr {$total + [dict get $counts blocks]}]
}
set figure ""
if {$reference ne "" && [file exists $reference]} {
    set channel [open $reference]
    regexp -line {^cells\s+(\d+)} [read $channel] -> figure
    close $channel
    if {$figure != $expected} {
        error "cell_count: $expected cells counted, $figure in [file tail $reference]"
    }
    puts "cell_count: agrees with [file tail $reference] ($figure)"
} else {
    puts "cell_count: no figure of the flow beside [file tail $layout] to check against"
}

# ----------------------------------------------------------------------------
# Counts for other scripts
# ----------------------------------------------------------------------------

# COUNT_OUT, where given, receives the counts as one Tcl dict.
if {[info exists ::env(COUNT_OUT)]} {
    set channel [open $::env(COUNT_OUT) w]
    puts $channel [dict create level $level layout $layout total $total categories $counts \
        logic $units registers $registers blocks $block_masters flow_figure $figure]
    close $channel
}
