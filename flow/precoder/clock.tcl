# ============================================================================
# clock.tcl: strip clock tree and the trunk to the partitions
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set clock_port   [$block findBTerm core_clk]
set clock_net    [$clock_port getNet]

# ----------------------------------------------------------------------------
# Strip tree
# ----------------------------------------------------------------------------

# The partitions' clock pins come off core_clk while the builder makes the
# strip's tree from the west pin, because it balances the branches behind
# the strip's clock gates only on a tree that it builds from the clock's
# source: built below fixed taps, those branches came out up to 420 ps
# apart.
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
        lappend partition_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $iterm]
        $iterm disconnect
    }
}
set partition_pins [lsort -real -index 0 $partition_pins]
if {[llength $partition_pins] != 8} {
    error "clock: [llength $partition_pins] partition clock pins on core_clk, 8 expected"
}

hook_clock_tree
set strip_root_loads [$clock_net getITerms]

# ----------------------------------------------------------------------------
# Trunk row
# ----------------------------------------------------------------------------

# The trunk runs along the rows at the strip's south edge, right above the
# partitions' clock pins, one row for each level of hubs so that a repeater
# and a hub never meet. Its cells are fixed, so that placement and repair
# work round them.
set partition_top 1e9
foreach {x iterm} [concat {*}$partition_pins] {
    set partition_top [expr {min($partition_top, [[$iterm getBBox] yMin] / double($dbu))}]
}
set strip_rows {}
foreach row [$block getRows] {
    set row_y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    if {$row_y > $partition_top} {
        lappend strip_rows [list $row_y $row]
    }
}
set strip_rows [lsort -real -index 0 -unique $strip_rows]
proc level_y {level} {
    global strip_rows trunk_row
    return [lindex $strip_rows [expr {$trunk_row + $level}] 0]
}

proc row_at {y} {
    global strip_rows
    set best ""
    foreach item $strip_rows {
        if {$best eq "" || abs([lindex $item 0] - $y) < abs([lindex $best 0] - $y)} {
            set best $item
        }
    }
    return $best
}

# Fixed cells of the strip rows (taps), as spans of x by row
set fixed_spans {}
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The site nearest x where a cell of the width meets no fixed cell
proc free_site {row x width} {
    global fixed_spans
    set site  [[$row getSite] getWidth]
    set y     [lindex [$row getOrigin] 1]
    set spans [expr {[dict exists $fixed_spans $y] ? [dict get $fixed_spans $y] : {}}]
    set start [expr {int(round(double($x) / $site)) * $site}]
    for {set step 0} {$step < 1000} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            set edges [$row getBBox]
            if {$candidate < [$edges xMin] || $candidate + $width > [$edges xMax]} continue
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                dict lappend fixed_spans $y [list $candidate [expr {$candidate + $width}]]
                return $candidate
            }
        }
    }
    error "clock: no free site near x = [expr {$x / 1000.0}] um"
}

# A fixed trunk buffer on the row nearest y, driven by the net input;
# returns the net that it drives.
set trunk_cells {}
proc trunk_cell {name x y input} {
    global block dbu trunk_master trunk_cells
    lassign [row_at $y] row_y row
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation [free_site $row [expr {$x * $dbu}] [$trunk_master getWidth]] [expr {int(round($row_y * $dbu))}]
    $inst setPlacementStatus FIRM
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    lappend trunk_cells $name
    return $net
}

# A leg along a trunk row, with repeaters where it would pass the longest
# wire allowed; returns the net at its far end.
proc trunk_leg {name x0 x1 y input} {
    global trunk_spacing
    set count [expr {int(ceil(abs($x1 - $x0) / $trunk_spacing - 1e-6)) - 1}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1.0)}]
        set net [trunk_cell ${name}_repeater_$index $x $y $net]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Strip tree delay
# ----------------------------------------------------------------------------

# A delay line of trunk buffers and trunk wire, so that it follows the
# trunk from corner to corner: it runs east from the west pin on one row and
# back on the next, one leg of trunk spacing between two buffers. The strip
# tree's root then moves behind it.
set pin_box [$clock_port getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set pin_x   [expr {[$pin_box xMax] / double($dbu)}]
set outward [expr {($strip_delay_legs + 1) / 2}]
set net $clock_net
for {set index 0} {$index <= $strip_delay_legs} {incr index} {
    if {$index <= $outward} {
        set x [expr {$pin_x + 1.0 + $index * $trunk_spacing}]
        set y [expr {$pin_y - 2 * 0.27}]
    } else {
        set x [expr {$pin_x + 1.0 + ($strip_delay_legs - $index) * $trunk_spacing}]
        set y [expr {$pin_y - 3 * 0.27}]
    }
    set net [trunk_cell strip_clock_delay_$index $x $y $net]
}
foreach iterm $strip_root_loads {
    $iterm disconnect
    $iterm connect $net
}

# ----------------------------------------------------------------------------
# Trunk root
# ----------------------------------------------------------------------------

# The trunk's root buffer stands beside the west pin, at the strip's
# middle, followed by trunk_root_stages - 1 more buffers on the same row.
set root_x  [expr {$pin_x + 1.0}]
set root    [trunk_cell clock_trunk_root $root_x $pin_y $clock_net]
for {set stage 1} {$stage < $trunk_root_stages} {incr stage} {
    set root [trunk_cell clock_trunk_root_$stage $root_x $pin_y $root]
}

# ----------------------------------------------------------------------------
# Balanced tree of hubs to the eight taps
# ----------------------------------------------------------------------------

# Each hub stands midway between the two halves of the pins that it serves,
# so that every tap is the same length of trunk from the middle hub. A tap
# stands right above its partition's clock pin.
set tap_nets {}
proc trunk_tree {name pins x_from input level} {
    global tap_nets
    set first [lindex $pins 0 0]
    set last  [lindex $pins end 0]
    set x [expr {($first + $last) / 2.0}]
    if {$level == 0} {
        set x [expr {$x - $::trunk_hub_west}]
    }
    set y [level_y $level]
    set net [trunk_leg $name $x_from $x $y $input]
    if {[llength $pins] == 1} {
        set tap [trunk_cell ${name}_tap $x $y $net]
        [lindex $pins 0 1] connect $tap
        lappend tap_nets [list $x $tap]
        return
    }
    set hub  [trunk_cell ${name}_hub $x $y $net]
    set half [expr {[llength $pins] / 2}]
    trunk_tree ${name}0 [lrange $pins 0 [expr {$half - 1}]] $x $hub [expr {$level + 1}]
    trunk_tree ${name}1 [lrange $pins $half end] $x $hub [expr {$level + 1}]
}
# The middle hub stands this far west of the taps' midpoint, to even out
# the two halves' delay (see Trunk wires below). At 20 um (R27, R28) the
# west half's port registers came 15 to 20 ps early at SS in R28; at 10 um
# (trial T5, sign-off's extraction) all 465 port registers of both levels
# lay within 628.9 to 647.3 ps at SS and 425.2 to 443.1 ps at FF.
set trunk_hub_west 10.0
trunk_tree clock_trunk_ $partition_pins $root_x $root 0

# ----------------------------------------------------------------------------
# Wire rule
# ----------------------------------------------------------------------------

# The trunk keeps the layers' width at double spacing, which halves its
# coupling. At 0.16 um, the next width that the tables of M6 and M7 allow,
# the router jogged it round the M7 straps' vias every 10.8 um, and the
# trunk came out slower. The level's clock layers put it on M6 and M7.
create_ndr -name clock_trunk -spacing *2
set tap_names [lmap tap $tap_nets {[lindex $tap 1] getName}]
foreach name $trunk_cells {
    set net_name [[[[$block findInst $name] findITerm Y] getNet] getName]
    if {$net_name ni $tap_names} {
        assign_ndr -ndr clock_trunk -net $net_name
    }
}

# ----------------------------------------------------------------------------
# Trunk wires
# ----------------------------------------------------------------------------

# The trunk runs along the strip's south edge, where the strip's own wires
# fill M6 about twice as densely over P0 to P3 as over P4 to P7 (R26's DEF).
# Routed freely, each trunk net took a detour of 15 to 45 um, partly on M4,
# and the west half's nets carried up to 27% more resistance than their east
# twins of the same length, so the west taps came 13 to 16 ps later at FF
# (R26 and two trial layouts). Each net of the tree is therefore kept to M6
# and M7 and given a greatest length of its pins' half-perimeter plus a
# share, which also routes it ahead of the signal nets. The middle hub stands
# west of the taps' midpoint by trunk_hub_west (above), which shortens the
# west half and lengthens the east half by that much, since routing alone
# left the halves apart. The strip's delay line runs straight in the strip's
# middle and keeps its free route.
set trunk_wire_share 0.15
set trunk_layers     M6-M7
source tools/precoder_hooks.tcl
set trunk_lengths {}
foreach name $trunk_cells {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {![string match clock_trunk_* $name] || [$net getName] in $tap_names} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set length [expr {$span * (1.0 + $trunk_wire_share)}]
    hook_trunk_routing [$net getName] $trunk_layers $length
    lappend trunk_lengths [format "%s %.1f %.1f" [$net getName] $span $length]
}
puts "clock: [llength $trunk_lengths] trunk nets on $trunk_layers, at most their half-perimeter plus [expr {round($trunk_wire_share * 100)}]%"
foreach line $trunk_lengths {
    puts "clock: trunk net [lindex $line 0] half-perimeter [lindex $line 1] um, greatest length [lindex $line 2] um"
}

set_dont_touch [get_cells $trunk_cells]
puts "clock: trunk and strip delay of [llength $trunk_cells] buffers, [llength $tap_nets] partition clock pins"
