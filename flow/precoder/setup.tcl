# ============================================================================
# setup.tcl: precoder outline, layers, regions and scan chains
# ============================================================================

# ----------------------------------------------------------------------------
# Outline: eight partitions in a row under the bus strip
# ----------------------------------------------------------------------------

set partition_pitch_grid 0.432
set channel_width        4.32
set edge_margin          2.16
set core_margin          0.54
set strip_gap            2.16
set strip_height         30.24
# Five rows between the die's south edge and the partitions hold the
# buffers of the sample ports, right between each partition pin and its die
# pin, and a gap free of rails separates them from the partitions.
set south_band_rows      5
set band_gap             0.4
set tap_distance         25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The strip's units stay whole, so that every cell carries its unit's name
# and can be held in the unit's region.
set kept_modules {
    symbol_scaler channel_distributor cu_port reduce_invert
    ring_node control_registers bus_station
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set level_top_layer M7
# The bus strip's long wires run on M4 to M7, not on the platform's average.
set estimate_layers {M4 M5 M6 M7}
# Clock nets above the leaves, the trunk among them, take M6 and M7, whose
# resistance is about 60% of M4's and M5's.
set clock_layers    M6-M7
set pin_layer_north M5
set pin_layer_south M5
set pin_layer_side  M4

# ----------------------------------------------------------------------------
# North pins, west to east, in the fronthaul engine's order
# ----------------------------------------------------------------------------

set north_pin_start 20.172
set north_pin_pitch 0.576
set north_pin_order {
    sym_valid sym_first sym_data[0:63]
    chan_valid chan_first chan_data[0:63] chan_ready
    cu_in_valid cu_in_data[0:31] cu_in_ready
    cu_out_valid cu_out_data[0:31] cu_out_ready
}

# ----------------------------------------------------------------------------
# Strip regions: instance pattern, west and east edge as shares of the width
# ----------------------------------------------------------------------------

# Port logic in the west quarter. The west stations stand over the P1 and
# P2 boundary, amid the partitions that they feed; the east stations over
# P4, west of the P4 and P5 boundary, so that neither the leg from the port
# logic nor the leg to P7 passes 500 um. The symbol scaler and reduce_invert
# have no region, because held in a sixth of the strip their wires overflow
# its horizontal tracks.
set strip_regions {
    port_logic     {u_channel_distributor.* u_cu_port.* u_ring_node.* u_control_registers.* u_core_reset_sync.* u_ring_reset_sync.*}
                   0.00 0.11
    station_west   {u_station_*_west.*}
                   0.22 0.28
    station_east   {u_station_*_east.*}
                   0.56 0.62
}

# Registers that launch a long bus leg stand at the end of their unit that
# faces the leg: the stations' sources at the east end of the west quarter,
# and the coefficient return registers at the centre. Each entry is a
# pattern of the sink pins, then the region.
set source_regions {
    station_sources  {u_station_*/D}        0.19 0.25
    return_sources   {u_partition_*/inv_*}  0.48 0.52
}

# Bands under the north pins for the port registers: interface, port pattern
set port_regions {
    symbol_port   sym_*
    channel_port  chan_*
    central_port  cu_*
}
set port_band_height 2.16
set port_band_margin 2.0

# ----------------------------------------------------------------------------
# Scan chains: index, clock
# ----------------------------------------------------------------------------

set scan_chains {
    5 core_clk
    6 ring_clk
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_effort  normal

set place_copy_registers off
set place_area_per_period 1
# Repeaters on long wires every 120 um, as the bus plan assumes
set max_wire_length 120
set place_density 0.50
# The strip has horizontal tracks over 30 um only, so placement leaves room
# for routes.
set place_routability 1

# ----------------------------------------------------------------------------
# Spare clusters (flow/common/spares.tcl, doc/floorplan.rst section 10)
# ----------------------------------------------------------------------------

# Two rows of tiles of about 35 x 16 um along the strip's logic, a cluster
# within 30 um of every logic cell, 6 um of it kept for the logic's moves
# after global placement, and one at each of the control registers and the
# ring node. Clusters stay above the trunk's rows at the strip's south edge
# (the rows up to 6 above the partitions), so that no trunk buffer moves.
# Synthesized buffers are not logic: repair removes them in the placement
# stage, and global placement left two of them at the die's east edge, where
# no logic stays, so that a fill cluster went there (trial T8).
set spare_tile    {35.0 16.0}
set spare_reach   30.0
set spare_guard   6.0
set spare_anchors {u_control_registers* u_ring_node*}
set spare_y_min   139.0
set spare_tile_cells 20
set spare_keep_off {symbol_port channel_port central_port}
set spare_skip_masters {BUF*}

# ----------------------------------------------------------------------------
# Clock tree and repair after it
# ----------------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_memory_buffer BUFx4_ASAP7_75t_L
set clock_max_skew      30
# core_clk's trunk from the west pin to a tap over each partition's clock
# pin: its buffer, the longest wire between two of its cells, and its first
# row counted up from the strip's south edge
set trunk_buffer        BUFx16f_ASAP7_75t_L
set trunk_spacing       125
set trunk_row           1
# Buffers in series at the trunk's root. Routed first and straight
# (global_route.tcl), the trunk with one root buffer brought the partitions'
# port registers to 605.7 to 623.6 ps mean at SS and 414.5 to 423.5 ps at FF
# (trial T12, sign-off's extraction), against the top's 646.6 and 430.8 ps
# and the targets of 650 +/- 30 and 435 +/- 20 ps (doc/floorplan.rst
# section 6.2). A second buffer added 14.5 ps at SS and 7.7 ps at FF (trial
# T13: 620.0 to 638.4 ps, 15 port registers of P3 under 620 ps); a third
# brings the partitions to the top's insertion.
set trunk_root_stages   3
# The strip's tree starts behind a delay line of trunk legs that holds its
# registers back to the partitions' port registers, at the end of the
# longer trunk.
set strip_delay_legs    4
# Routed setup came out 26 ps under the global route's estimate, so repair
# aims that much higher and runs again on the extracted route.
set setup_margin        25
set hold_margin         2
# The flat timing check read the top's worst setup path inside
# reduce_invert 9.3 ps below sign-off (R16: -3.5 against +5.8 ps), because
# its timer gives one OA332 arc 10.7 ps more delay, so the last repair on
# extracted wires aims this much above zero.
set eco_setup_margin    15
# Sign-off's extraction read the far loads of a scan_en repeater at 338 ps
# against the limit of 320, where the flow's own saw them within (R11), so
# repair keeps a tenth of each slew and load limit in hand.
set slew_margin         10
# Sign-off read scan enable loads at up to 334 ps against 320 where the
# flow's timer, under case analysis, gave their nets no slew (R13), so
# design repair sees the scan enable as a live net.
set free_scan_enable    1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The partitions block M1 to M6, so the top's horizontal wires all run in
# the strip, and the router gets every track there.
set route_adjustment    0.0
# The clock trunk is routed alone before the other nets (global_route.tcl).
set trunk_route_first   1
# Each threshold voltage's implant needs fillers of its own.
set fill_cells {}
foreach vt $kit_vts {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Targets held by the floorplan check
# ----------------------------------------------------------------------------

# The strip is held to a routable fill of its rows; the partitions are
# macros here and count under their own target.
set utilization_of     rows
set utilization_target 0.60
set routed_growth      1.24
set memory_halo        2.16

set pin_edges {
    core_clk       west  M4
    ring_clk       west  M4
    core_rst_n     west  M4
    ring_rst_n     west  M4
    scan_en        west  M4
    ring_in_*      west  M4
    scan_in*       west  M4
    ring_out_*     east  M4
    scan_out*      east  M4
    sym_*          north M5
    chan_*         north M5
    cu_*           north M5
    sample*        south M5
}
set supply_pin_layer M9

# ----------------------------------------------------------------------------
# Bumps: each rail on a square grid, VSS half a pitch east of VDD
# ----------------------------------------------------------------------------

set bump_pitch  60.0
set bump_pad    16.0
set bump_origin {30.0 27.0}
