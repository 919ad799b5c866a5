# ============================================================================
# check_floorplan.tcl: placed level against floorplan and scan targets
# ============================================================================

source flow/common/kit.tcl
set level $::env(CHECK_LEVEL)
source flow/$level/setup.tcl

read_lef $kit_tech_lef
foreach lef $kit_cell_lefs {
    read_lef $lef
}
read_lef $kit_memory_lef
if {$level eq "precoder"} {
    read_lef [file dirname [file dirname $::env(CHECK_DEF)]]/antenna_partition/views/antenna_partition.lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_FAULTS)]} {
    source $::env(CHECK_FAULTS)
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
}

proc layer_level {name} {
    [[ord::get_db_tech] findLayer $name] getRoutingLevel
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [lindex [split $signal_layers -] 1]
if {[layer_level $top_layer] > [layer_level $level_top_layer]} {
    fault "layers: signals reach $top_layer, above $level_top_layer"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    fault "layers: supply pin [$bterm getName] on $layer, not $supply_pin_layer"
                }
            } elseif {[layer_level $layer] > [layer_level $level_top_layer]} {
                fault "layers: pin [$bterm getName] on $layer, above $level_top_layer"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set rule ""
    foreach {pattern edge layer} $pin_edges {
        if {[string match $pattern $name]} {
            set rule [list $edge $layer]
            break
        }
    }
    if {$rule eq ""} {
        fault "pins: $name has no edge in the table"
        continue
    }
    lassign $rule edge layer
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set on [dict create \
                north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] \
                west  [expr {[$box xMin] == [$die xMin]}] \
                east  [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $on $edge]} {
                fault "pins: $name is not on the $edge edge"
            }
            if {[[$box getTechLayer] getName] ne $layer} {
                fault "pins: $name on [[$box getTechLayer] getName], not $layer"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# North pin order
# ----------------------------------------------------------------------------

# Each north pin stands at its place in the fronthaul engine's order, west
# to east, within half a pin pitch.
if {[info exists north_pin_order]} {
    set position 0
    set misplaced 0
    foreach item $north_pin_order {
        set names [list $item]
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
            set names {}
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$bus\[$bit\]"
            }
        }
        foreach name $names {
            set expected [expr {$north_pin_start + $position * $north_pin_pitch}]
            incr position
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                fault "pin order: $name is in the order table but not in the design"
                continue
            }
            set box [$bterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            if {abs($x - $expected) > $north_pin_pitch / 2} {
                incr misplaced
                if {$misplaced <= 5} {
                    fault [format "pin order: %s at x = %.3f um, %.3f um in the order table" $name $x $expected]
                }
            }
        }
    }
    puts "check_floorplan: north pins, $position in the order table, $misplaced away from their places"
}

# ----------------------------------------------------------------------------
# Macros: orientation and keep-outs
# ----------------------------------------------------------------------------

# A memory's pins are on its west side in R0, so a memory west of the
# centre must be mirrored (MY) and one east of it must not.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set macro_area 0.0
set halo [expr {int($memory_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
    if {[$master getName] ne "fakeram_256x64"} continue
    set west [expr {([$box xMin] + [$box xMax]) / 2 < $centre}]
    set want [expr {$west ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
        fault "macros: [$inst getName] is [$inst getOrient], its pins must face the logic ($want)"
    }
    set pin_side [expr {$west ? [$box xMax] : [$box xMin]}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] > $pin_side - $halo && [$row_box xMin] < $pin_side + $halo} {
            fault "keep-out: row [$row getName] enters the pin side of [$inst getName]"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  0.0
set tap_area   0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[string match spare_c* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The top counts its strip alone: cells and taps over the rows.
if {$utilization_of eq "rows"} {
    set core_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    }
    set macro_area 0.0
} else {
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Placed cells are judged with the growth that routing will add, spare
# cells aside, which are fixed and never resized. Once the nets carry wires
# that growth has happened, so the measured figure is judged.
set wired_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wired_nets
    }
}
set measured [expr {($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]
if {$wired_nets > 0} {
    set judged $measured
    set basis  "routed"
    puts [format "check_floorplan: utilization %.1f%% routed, target %.0f%%, %d nets routed" \
        [expr {100 * $measured}] [expr {100 * $utilization_target}] $wired_nets]
} else {
    set judged [expr {($cell_area * $routed_growth + $spare_area + $tap_area + $macro_area) / $core_area}]
    set basis  "expected after routing"
    puts [format "check_floorplan: utilization %.1f%% placed, %.1f%% expected routed, target %.0f%%" \
        [expr {100 * $measured}] [expr {100 * $judged}] [expr {100 * $utilization_target}]]
}
if {$judged > $utilization_target} {
    fault [format "utilization: %.1f%% %s, over %.0f%%" [expr {100 * $judged}] $basis [expr {100 * $utilization_target}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked from its scan_in through SI and QN, across buffers
# and inverters, to its scan_out. Timing repair splits a chain's net with
# pairs of inverters as well as buffers. Every scan flop must lie on exactly one chain, and all
# flops of a chain on that chain's clock.
proc driven_scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
            lappend found {*}[driven_scan_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            if {[reaches_port [[$inst findITerm Y] getNet] $port]} {
                return 1
            }
        }
    }
    return 0
}

source flow/common/scan_lib.tcl

set on_chain {}
foreach {index clock} $scan_chains {
    set in  "scan_in\[$index\]"
    set out "scan_out\[$index\]"
    set bterm [$block findBTerm $in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fault "chains: $in is missing or open"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    while {![reaches_port $net $out]} {
        set next [driven_scan_inputs $net]
        if {[llength $next] != 1} {
            fault "chains: chain $index breaks after $length flops ([llength $next] scan inputs on [$net getName])"
            break
        }
        set last [lindex $next 0]
        if {[dict exists $on_chain [$last getName]]} {
            fault "chains: [$last getName] is on chains [dict get $on_chain [$last getName]] and $index"
            break
        }
        dict set on_chain [$last getName] $index
        if {[clock_root [$last findITerm CLK]] ne $clock} {
            fault "chains: [$last getName] on chain $index is clocked by '[clock_root [$last findITerm CLK]]', not $clock"
        }
        set net [[$last findITerm QN] getNet]
        incr length
    }
    if {$last ne "" && [is_first_stage $last]} {
        fault "chains: chain $index ends on a synchronizer, [$last getName]"
    }
    puts "check_floorplan: chain $index on $clock, $length flops"
}

# Spare flops stay off the chains until a change uses them.
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && [dict exists $on_chain [$inst getName]]} {
        fault "chains: spare flop [$inst getName] is on chain [dict get $on_chain [$inst getName]]"
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} continue
    if {![dict exists $on_chain [$inst getName]]} {
        fault "chains: [$inst getName] is on no chain"
    }
}

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

# The rows under the partitions hold the sample ports' buffers, fill and
# taps, and nothing else.
if {[info exists south_band_rows]} {
    set partition_bottom ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set y [[$inst getBBox] yMin]
            if {$partition_bottom eq "" || $y < $partition_bottom} {
                set partition_bottom $y
            }
        }
    }
    set band_top ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$partition_bottom ne "" && [$box yMax] <= $partition_bottom} {
            if {$band_top eq "" || [$box yMax] > $band_top} {
                set band_top [$box yMax]
            }
        }
    }
    if {$band_top eq ""} {
        fault "band: no rows under the partitions"
    } else {
        # Every buffer from a sample pin back to its partition pin
        set sample_buffers {}
        foreach bterm [$block getBTerms] {
            if {![string match sample* [$bterm getName]]} continue
            set net [$bterm getNet]
            while {$net ne "NULL"} {
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                if {$driver eq "" || [[$driver getMaster] isBlock]} break
                dict set sample_buffers [$driver getName] 1
                set net [[$driver findITerm A] getNet]
            }
        }
        set intruders {}
        set buffers_in_band 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
            if {[[$inst getBBox] yMin] >= $band_top} continue
            if {[dict exists $sample_buffers [$inst getName]]} {
                incr buffers_in_band
            } else {
                lappend intruders [$inst getName]
            }
        }
        puts "check_floorplan: band holds $buffers_in_band of [dict size $sample_buffers] sample port buffers and [llength $intruders] other cells"
        if {[llength $intruders]} {
            fault "band: [llength $intruders] cells other than the sample port buffers, such as [lrange $intruders 0 2]"
        }
        if {$buffers_in_band != [dict size $sample_buffers]} {
            fault "band: [expr {[dict size $sample_buffers] - $buffers_in_band}] sample port buffers outside it"
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach text [lrange $faults 0 49] {
    puts "check_floorplan: FAIL $text"
}
if {[llength $faults]} {
    puts "check_floorplan: [llength $faults] faults"
    exit 1
}
puts "check_floorplan: PASS"
