# ============================================================================
# spares.tcl: spare-cell clusters, placed after global placement
# ============================================================================

# Spare cells let a change of function be made in metal only: every gate
# and register that the change needs already stands on the base layers.
# Each cluster holds the mix below (doc/floorplan.rst section 10), in one
# row, every cell one site from the next. Its inputs are on the cluster's
# two tie cells and its outputs on nets of their own with no load, so that a
# change cuts and adds only metal. The flops hang on leaves of core_clk's
# tree and are off the scan chains.
#
# Clusters go to the logic cells of the level after global placement: one
# in each tile of the level's tile grid over the logic's bounding box, at
# the logic cell nearest the tile's middle; one at the registers of each
# anchor unit (where changes are most likely); and more at the logic cell
# farthest from every cluster until none is farther than the level's reach
# less its guard. Each then takes the free stretch of a row nearest its
# point, clear of fixed cells, hard blockages, the regions that the level
# keeps spares off and other clusters, and is fixed there.
#
# Names: spare_cNN_KIND for the cells, spare_cNN_KIND_y for their output
# nets, spare_cNN_tie_gates_lo and spare_cNN_tie_flops_lo for the tie nets.

# Kind, master and the tie cell that holds its inputs
set spare_mix {
    tie_gates  TIELOx1_ASAP7_75t_R   {}
    inv_x1     INVx1_ASAP7_75t_R     tie_gates
    inv_x4     INVx4_ASAP7_75t_R     tie_gates
    buf_x2     BUFx2_ASAP7_75t_R     tie_gates
    buf_x4     BUFx4_ASAP7_75t_R     tie_gates
    nand2      NAND2x1_ASAP7_75t_R   tie_gates
    nor2       NOR2x1_ASAP7_75t_R    tie_gates
    ao21       AO21x1_ASAP7_75t_R    tie_gates
    oa21       OA21x2_ASAP7_75t_R    tie_gates
    xor2       XOR2x1_ASAP7_75t_R    tie_gates
    mux2       AO22x1_ASAP7_75t_R    tie_gates
    tie_flops  TIELOx1_ASAP7_75t_R   {}
    flop_0     SDFHx1_ASAP7_75t_R    tie_flops
    flop_1     SDFHx1_ASAP7_75t_R    tie_flops
}

# The spare flops' clock: the net of this port, before the tree is built
set spare_clock_port core_clk

# Every spare cell, its tie cells and its nets go by this pattern.
set spare_pattern spare_c*

proc spare_is {name} {
    return [string match $::spare_pattern $name]
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------

# Cells of the level's function: synthesized gates and registers (with a
# module path or only numbered), clock gates and cones rebuilt by repair.
# Buffers that repair adds, ties, taps, fill, blocks and the masters of the
# level's spare_skip_masters are left out. Global placement can leave a cell
# over a block; its point is taken up to the lowest spare row.
proc spare_logic_points {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set y_min [expr {int($::spare_y_min * $dbu)}]
    set points {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [string map {\\ {}} [$inst getName]]
        set cell [$master getName]
        if {[spare_is $name] || [string match TIE* $cell]} continue
        set skip 0
        foreach pattern $::spare_skip_masters {
            if {[string match $pattern $cell]} {
                set skip 1
            }
        }
        if {$skip} continue
        if {![regexp {^_\d+_$|[/.]|^remap\d+$} $name] && ![regexp {^(SDFH|DFF|ICG)} $cell]} continue
        set box [$inst getBBox]
        set y [expr {max(([$box yMin] + [$box yMax]) / 2, $y_min)}]
        lappend points [expr {([$box xMin] + [$box xMax]) / 2}] $y
    }
    return $points
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

proc spare_points {block dbu} {
    set logic [spare_logic_points $block]
    if {[llength $logic] < 2} {
        error "spares: no logic cells found"
    }
    set x0 1e18; set x1 -1e18; set y0 1e18; set y1 -1e18
    foreach {x y} $logic {
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    lassign $::spare_tile tile_x tile_y
    set nx [expr {max(1, round(($x1 - $x0) / ($tile_x * $dbu)))}]
    set ny [expr {max(1, round(($y1 - $y0) / ($tile_y * $dbu)))}]
    set step_x [expr {($x1 - $x0) / double($nx)}]
    set step_y [expr {($y1 - $y0) / double($ny)}]

    # One point in each tile that holds logic: its logic cell nearest the
    # tile's middle
    set nearest {}
    foreach {x y} $logic {
        set i [expr {min($nx - 1, int(($x - $x0) / $step_x))}]
        set j [expr {min($ny - 1, int(($y - $y0) / $step_y))}]
        set cx [expr {$x0 + ($i + 0.5) * $step_x}]
        set cy [expr {$y0 + ($j + 0.5) * $step_y}]
        set d [expr {hypot($x - $cx, $y - $cy)}]
        if {![dict exists $nearest $i,$j]} {
            dict set nearest $i,$j [list $d $x $y 1]
        } else {
            set count [expr {[lindex [dict get $nearest $i,$j] 3] + 1}]
            if {$d < [lindex [dict get $nearest $i,$j] 0]} {
                dict set nearest $i,$j [list $d $x $y $count]
            } else {
                dict set nearest $i,$j [lreplace [dict get $nearest $i,$j] 3 3 $count]
            }
        }
    }
    set points {}
    foreach key [lsort -dictionary [dict keys $nearest]] {
        lassign [dict get $nearest $key] d x y count
        if {$count >= $::spare_tile_cells} {
            lappend points [list $x $y tile]
        }
    }
    puts "spares: logic over [format %.1f [expr {($x1 - $x0) / $dbu}]] x [format %.1f [expr {($y1 - $y0) / $dbu}]] um,\
        $nx x $ny tiles, [llength $points] with $::spare_tile_cells logic cells or more"

    # Anchors: the mean place of each anchor unit's registers
    foreach pattern $::spare_anchors {
        set sx 0.0; set sy 0.0; set count 0
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
            incr count
        }
        if {!$count} {
            error "spares: anchor $pattern matches no register"
        }
        lappend points [list [expr {$sx / $count}] [expr {$sy / $count}] "anchor $pattern"]
    }

    # Fill: the logic cell farthest from every point, until none is farther
    # than the reach less the guard. Every logic cell counts, those of tiles
    # under the tile minimum too: at the top's east end such cells stay
    # where global placement put them (a register at x = 704 um was 48 um
    # from every cluster when they were left out).
    set limit [expr {($::spare_reach - $::spare_guard) * $dbu}]
    set distance {}
    foreach {x y} $logic {
        set best 1e18
        foreach point $points {
            set best [expr {min($best, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
        lappend distance $best
    }
    while 1 {
        set worst -1; set far -1
        set index 0
        foreach d $distance {
            if {$d > $worst} {
                set worst $d
                set far $index
            }
            incr index
        }
        if {$worst <= $limit} break
        set fx [lindex $logic [expr {2 * $far}]]
        set fy [lindex $logic [expr {2 * $far + 1}]]
        lappend points [list $fx $fy fill]
        set updated {}
        foreach {x y} $logic d $distance {
            lappend updated [expr {min($d, hypot($x - $fx, $y - $fy))}]
        }
        set distance $updated
    }
    puts "spares: [llength $points] clusters, farthest logic cell [format %.1f [expr {$worst / $dbu}]] um\
        from one at global placement"
    return $points
}

# ----------------------------------------------------------------------------
# Free stretches of rows
# ----------------------------------------------------------------------------

# Spans of x taken in each row (by its y): fixed cells, hard blockages and
# the regions named in spare_keep_off
proc spare_taken_spans {block} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach region [$block getRegions] {
        if {[$region getName] ni $::spare_keep_off} continue
        foreach box [$region getBoundaries] {
            lappend boxes $box
        }
    }
    set spans {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        set y [$rbox yMin]
        foreach box $boxes {
            if {[$box yMin] < [$rbox yMax] && [$box yMax] > [$rbox yMin]} {
                dict lappend spans $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $spans
}

# The site nearest x in the row where a span of the width is clear; returns
# the start, or "" if the row has none within reach.
proc spare_free_start {row spans x width reach} {
    set site  [[$row getSite] getWidth]
    set box   [$row getBBox]
    set taken [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}]
    set origin [lindex [$row getOrigin] 0]
    set start [expr {$origin + int(round(double($x - $width / 2 - $origin) / $site)) * $site}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
        foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
            if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
            set clear 1
            foreach span $taken {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Place and connect
# ----------------------------------------------------------------------------

proc spares_place {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

    set clock_port [$block findBTerm $::spare_clock_port]
    if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
        error "spares: no net on the clock port $::spare_clock_port"
    }
    set clock_net [$clock_port getNet]

    # The cluster's width: every cell and a site between neighbours
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set width 0
    foreach {kind cell tie} $::spare_mix {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spares: no master $cell"
        }
        incr width [expr {[$master getWidth] + $site_width}]
    }
    incr width -$site_width

    set rows {}
    foreach row [$block getRows] {
        set y [[$row getBBox] yMin]
        if {$y >= $::spare_y_min * $dbu} {
            lappend rows [list $y $row]
        }
    }
    set spans [spare_taken_spans $block]
    set reach [expr {$::spare_reach * $dbu}]

    set index 0
    set area 0.0
    foreach point [spare_points $block $dbu] {
        lassign $point px py origin

        # The free stretch nearest the point, over the rows within reach
        set best ""
        foreach item $rows {
            lassign $item y row
            set dy [expr {abs($y + [[$row getBBox] dy] / 2 - $py)}]
            if {$dy > $reach} continue
            set start [spare_free_start $row $spans $px $width $reach]
            if {$start eq ""} continue
            set d [expr {hypot($start + $width / 2 - $px, $dy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $start $row]
            }
        }
        if {$best eq ""} {
            error "spares: no free stretch of [expr {$width / double($dbu)}] um within reach of\
                ([expr {$px / $dbu}], [expr {$py / $dbu}])"
        }
        lassign $best d x row
        set y [[$row getBBox] yMin]
        dict lappend spans $y [list $x [expr {$x + $width}]]

        set cluster [format spare_c%02d $index]
        set ties {}
        foreach {kind cell tie} $::spare_mix {
            set master [$db findMaster $cell]
            set inst [odb::dbInst_create $block $master ${cluster}_$kind]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr x [expr {[$master getWidth] + $site_width}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isOutputSignal]} {
                    set net [odb::dbNet_create $block ${cluster}_${kind}_[expr {$tie eq "" ? "lo" : "y"}]]
                    $iterm connect $net
                    if {$tie eq ""} {
                        dict set ties $kind $net
                    }
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect [dict get $ties $tie]
                }
            }
            $inst setDoNotTouch [expr {![string match SDFH* $cell]}]
        }
        foreach net [dict values $ties] {
            $net setDoNotTouch 1
        }
        puts [format "spares: %s at (%.2f, %.2f) um, %.1f um from its point (%s)" $cluster \
            [expr {[lindex [[$block findInst ${cluster}_tie_gates] getLocation] 0] / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {$d / $dbu}] $origin]
        incr index
    }
    puts [format "spares: %d clusters, %d cells, %.1f um2" $index [expr {$index * [llength $::spare_mix] / 3}] $area]
    global_connect
}

# The spare flops come off the clock while the tree is built, so that the
# tree is the one of the level's own registers: on the top's strip tree,
# sinks out to the strip's east end made every register about 30 ps later
# at SS (trial T6). Afterwards each hangs on the leaf net of the nearest
# register that core_clk reaches through buffers and inverters alone.
proc spares_off_clock {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            [$inst findITerm CLK] disconnect
            incr count
        }
    }
    puts "spares: $count spare flops off the clock for the tree"
}

# Whether core_clk reaches the net through buffers and inverters alone
proc spare_ungated {net root} {
    global spare_ungated_nets
    if {[info exists spare_ungated_nets($net)]} {
        return $spare_ungated_nets($net)
    }
    set result 0
    if {$net eq $root} {
        set result 1
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        set result [spare_ungated [$input getNet] $root]
                    }
                }
            }
        }
    }
    set spare_ungated_nets($net) $result
    return $result
}

proc spares_on_leaves {} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $::spare_clock_port] getNet]
    set leaves {}
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[spare_is [$inst getName]]} {
            lappend flops $inst
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL" && $net ne $root && [spare_ungated $net $root]} {
            lassign [$inst getLocation] x y
            lappend leaves [list $x $y $net]
        }
    }
    if {![llength $leaves]} {
        error "spares: no register on an ungated leaf of $::spare_clock_port"
    }
    set farthest 0
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        set best ""
        foreach leaf $leaves {
            lassign $leaf x y net
            set d [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $net]
            }
        }
        [$flop findITerm CLK] connect [lindex $best 1]
        set farthest [expr {max($farthest, [lindex $best 0])}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "spares: %d spare flops on leaf nets of %s, the farthest %.1f um from its register" \
        [llength $flops] $::spare_clock_port [expr {$farthest / double($dbu)}]]
    # A cluster farther than the reach from every register stands away
    # from the logic, and its flops would load a leaf with a long wire.
    if {$farthest > $::spare_reach * $dbu} {
        error [format "spares: a spare flop is %.1f um from its register, over the reach of %.1f um" \
            [expr {$farthest / double($dbu)}] $::spare_reach]
    }
}

# The flops are left free while the tree is built, since the tree builder
# stops on a sink that may not be touched; afterwards they are held too.
proc spares_hold_flops {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_is [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "spares: $count spare flops held after the tree"
}
