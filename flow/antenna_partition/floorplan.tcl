# ============================================================================
# floorplan.tcl: antenna partition outline, memories and pins
# ============================================================================

set block [ord::get_db_block]

set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $kit_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Channel memories sit under u_channel_store; the sixth memory holds the ZF
# weights. The west column holds banks 0 to 2 and the east column banks 3 and
# 4 under the ZF memory, each with its pins towards the logic between them.
set channel {}
set zf {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[string match *u_channel_store* [$inst getName]]} {
        lappend channel [$inst getName]
    } else {
        lappend zf [$inst getName]
    }
}
if {[llength $channel] != 5 || [llength $zf] != 1} {
    error "expected five channel memories and one ZF memory, found [llength $channel] and [llength $zf]"
}
set channel [lsort -dictionary $channel]

set memory_width  16.72
set memory_height 42.0
set west_x $core_margin
set east_x [expr {floor(($core_right - $memory_width) / 0.054) * 0.054}]

# The column is spread evenly over the core height. Origins and pitch lie on
# the M4 track grid so that the memory pins are on track.
set gap [expr {($core_top - $core_margin - 3 * $memory_height) / 2}]
set first [expr {ceil($core_margin / 0.048) * 0.048}]
set step  [expr {floor(($memory_height + $gap) / 0.048) * 0.048}]
set column_y [list $first [expr {$first + $step}] [expr {$first + 2 * $step}]]

set west_column [list [lindex $channel 2] [lindex $channel 1] [lindex $channel 0]]
set east_column [list [lindex $channel 4] [lindex $channel 3] [lindex $zf 0]]
foreach name $west_column y $column_y {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
}
foreach name $east_column y $column_y {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bus pins face the top's bus strip, samples the die's south edge, and the
# ring and scan chains run west to east through the gap between the upper
# two memories.
set centre  [expr {$die_width / 2}]
set upper_gap_low  [expr {[lindex $column_y 1] + $memory_height + 0.5}]
set upper_gap_high [expr {[lindex $column_y 2] - 0.5}]

place_pin -pin_name core_clk -layer $pin_layer_north -location [list $centre $die_height] -force_to_die_boundary

proc north_span {from to} {
    global die_width
    format "top:%.2f-%.2f" [expr {$from * $die_width}] [expr {$to * $die_width}]
}
set_io_pin_constraint -region [north_span 0.17 0.38] -pin_names [get_ports {chan_*}]
set_io_pin_constraint -region [north_span 0.40 0.61] \
    -pin_names [get_ports {sym_* ring_clk core_rst_n ring_rst_n scan_en}]
set_io_pin_constraint -region [north_span 0.63 0.84] -pin_names [get_ports {gram_* inv_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {0.35 * $die_width}] [expr {0.65 * $die_width}]] \
    -pin_names [get_ports {sample_*}]
set_io_pin_constraint -region left:$upper_gap_low-$upper_gap_high \
    -pin_names [get_ports {ring_in_* scan_in*}]
set_io_pin_constraint -region right:$upper_gap_low-$upper_gap_high \
    -pin_names [get_ports {ring_out_* scan_out*}]

place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_north

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# The row halo is the memories' keep-out: it leaves the pin side free for
# the memory wiring.
tapcell -distance $tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
    -halo_width_x $memory_halo -halo_width_y [expr {$memory_halo / 2}]
