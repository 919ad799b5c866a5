# ============================================================================
# floorplan.tcl: precoder outline, partitions, strip regions and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the partition's own size
# ----------------------------------------------------------------------------

set partition [[ord::get_db] findMaster antenna_partition]
set partition_width  [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

# Partition origins step by a multiple of 0.432 um, common to the site and
# the M4 and M5 tracks, so that their pins land on the top's tracks.
set step [expr {ceil(($partition_width + $channel_width) / $partition_pitch_grid) * $partition_pitch_grid}]
set die_width  [expr {ceil((2 * $edge_margin + 7 * $step + $partition_width) / 0.054) * 0.054}]
# The partitions stand on the south band of rows, at a height that keeps
# their M4 side pins on the top's M4 tracks (0.048 um). The band's rails
# reach M7 by via stacks, which close their columns to M3 and M5, so a gap
# of at least 0.4 um above the band's top rail lets each sample route jog
# round them on M4 to its partition pin.
set band_top    [expr {$core_margin + $south_band_rows * 0.27}]
set partition_y [expr {ceil(($band_top + $band_gap) / 0.048 - 1e-9) * 0.048}]
set strip_low  [expr {$partition_y + $partition_height + $strip_gap}]
set die_height [expr {ceil(($strip_low + $strip_height + $core_margin) / 0.27) * 0.27}]

initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f um apart" $die_width $die_height $step]

# ----------------------------------------------------------------------------
# Partitions P0 to P7, west to east
# ----------------------------------------------------------------------------

# A partition's index is that of the sample port that it drives.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "antenna_partition"} continue
    set net [[$inst findITerm sample_valid] getNet]
    set index ""
    foreach bterm [$net getBTerms] {
        regexp {^sample(\d)_valid$} [$bterm getName] -> index
    }
    if {$index eq ""} {
        error "[$inst getName] drives no sample port"
    }
    set x [expr {$edge_margin + $index * $step}]
    place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Strip regions
# ----------------------------------------------------------------------------

set strip_top [expr {$die_height - $core_margin}]
foreach {name patterns west east} $strip_regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {int($west * $die_width * $dbu)}] [expr {int($strip_low * $dbu)}] \
        [expr {int($east * $die_width * $dbu)}] [expr {int($strip_top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "floorplan: region $name holds $members cells"
}

# Bus sources: the registers within two gates upstream of the sink pins
proc source_registers {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match DFF* [[$inst getMaster] getName]]} {
            lappend found $inst
        } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend found {*}[source_registers [$input getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

foreach {name pattern west east} $source_regions {
    lassign [split $pattern /] inst_pattern pin_pattern
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region \
        [expr {int($west * $die_width * $dbu)}] [expr {int($strip_low * $dbu)}] \
        [expr {int($east * $die_width * $dbu)}] [expr {int($strip_top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set sources {}
    foreach inst [$block getInsts] {
        if {![string match $inst_pattern [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![string match $pin_pattern [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            foreach source [source_registers [$iterm getNet] 2] {
                if {[string match u_station_* [$source getName]] || [string match *reset* [$source getName]]} continue
                dict set sources [$source getName] $source
            }
        }
    }
    dict for {source_name source} $sources {
        if {[$source getGroup] ne "NULL"} {
            [$source getGroup] removeInst $source
        }
        $group addInst $source
    }
    puts "floorplan: region $name holds [dict size $sources] bus source registers"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# North pins from the fronthaul engine's order table
set position 0
foreach item $north_pin_order {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus first last]} {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names "$bus\[$bit\]"
        }
    } else {
        set names [list $item]
    }
    foreach name $names {
        set x [expr {$north_pin_start + $position * $north_pin_pitch}]
        place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_height] -force_to_die_boundary
        incr position
    }
}

# Each sample pin right under the partition pin that drives it
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "antenna_partition"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match sample_* [[$iterm getMTerm] getName]]} continue
        foreach bterm [$net getBTerms] {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            place_pin -pin_name [$bterm getName] -layer $pin_layer_south -location [list $x 0] -force_to_die_boundary
        }
    }
}

# Clock trunk enters at the west end of the strip
set strip_middle [expr {($strip_low + $strip_top) / 2}]
place_pin -pin_name core_clk -layer $pin_layer_side -location [list 0 $strip_middle] -force_to_die_boundary
place_pin -pin_name ring_clk -layer $pin_layer_side -location [list 0 [expr {$strip_middle - 2}]] -force_to_die_boundary

# Pins of the top's own logic enter beside the strip. The partition chains
# and the ring's exit are left to the pin placer, which sets them beside
# the pins of P0 and P7 that they join.
set strip_span [format "%.2f-%.2f" $strip_low $strip_top]
set_io_pin_constraint -region left:$strip_span \
    -pin_names [get_ports {core_rst_n ring_rst_n scan_en ring_in_* scan_in[5] scan_in[6]}]
set_io_pin_constraint -region right:$strip_span -pin_names [get_ports {scan_out[5] scan_out[6]}]
set_io_pin_constraint -region left:* -pin_names [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_io_pin_constraint -region right:* -pin_names [get_ports {ring_out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north

# ----------------------------------------------------------------------------
# Port registers under their pins
# ----------------------------------------------------------------------------

# Each north interface gets a band under its own pins. The band holds the
# registers within one gate of those pins and the gates between them.
proc port_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            lappend found $inst
            if {[string match DFF* [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                foreach load [[$output getNet] getITerms] {
                    set next [$load getInst]
                    if {[$load isInputSignal] && [string match DFF* [[$next getMaster] getName]]} {
                        lappend found $next
                    }
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            lappend found $inst {*}[source_registers $net 1]
        }
    }
    return $found
}

foreach {name pattern} $port_regions {
    set members {}
    set west ""
    set east ""
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {$west eq "" || [$box xMin] < $west} {
            set west [$box xMin]
        }
        if {$east eq "" || [$box xMax] > $east} {
            set east [$box xMax]
        }
        foreach inst [port_cells $bterm] {
            dict set members [$inst getName] $inst
        }
    }
    set margin [expr {int($port_band_margin * $dbu)}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {$west - $margin}] [expr {int(($strip_top - $port_band_height) * $dbu)}] \
        [expr {$east + $margin}] [expr {int($strip_top * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict for {member_name inst} $members {
        if {[$inst getGroup] ne "NULL"} {
            [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
    }
    puts "floorplan: region $name holds [dict size $members] port cells"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows stop short of the partitions' sides, but run on under and over them,
# outside the band gap: the south band's rows hold the sample ports'
# buffers.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $memory_halo -halo_width_y [expr {$band_gap - 0.1}]

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

source flow/precoder/band.tcl
band_fence
