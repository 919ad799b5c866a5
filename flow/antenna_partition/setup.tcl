# ============================================================================
# setup.tcl: antenna partition outline, layers and scan chains
# ============================================================================

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die_width    120.42
set die_height   134.46
set core_margin  0.54

set memory_halo  2.16
set tap_distance 25

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flat: the lanes and the update writer share the channel words.
set kept_modules {}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

set signal_layers   M2-M6
set level_top_layer M6
# The platform's wire values hold inside the partition; the top's long
# buses are estimated on the layers that carry them.
set estimate_layers {}
set clock_layers    M4-M6
set pin_layer_north M5
set pin_layer_side  M4

# ----------------------------------------------------------------------------
# Scan chains: index, clock
# ----------------------------------------------------------------------------

set scan_chains {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 ring_clk
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_effort  normal
set place_copy_registers off
set place_area_per_period 1
# Repeaters on long wires every 120 um, as the bus plan assumes
set max_wire_length 120
set place_density 0.60
set place_routability 0

# ----------------------------------------------------------------------------
# Spare clusters (flow/common/spares.tcl, doc/floorplan.rst section 10)
# ----------------------------------------------------------------------------

# Tiles of about 20 um over the logic, a cluster within 20 um of every
# logic cell, 2 um of it kept for the logic's moves after global placement,
# and one at the ring node's registers. Synthesized buffers count here,
# though repair removes them in the placement stage: left out (trial T9),
# they moved one cluster by a row, and the tree builder then built the
# partition's clock tree a level deeper, about 30 ps later at SS, which the
# top's port insertion and budgets do not allow.
set spare_tile    {25.0 24.0}
set spare_reach   20.0
set spare_guard   2.0
set spare_anchors {u_ring_node*}
set spare_y_min   0.0
set spare_tile_cells 1
set spare_keep_off {}
set spare_skip_masters {}

# ----------------------------------------------------------------------------
# Clock tree and repair after it
# ----------------------------------------------------------------------------

set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_memory_buffer BUFx4_ASAP7_75t_L
set clock_max_skew      20
set setup_margin        5
# Hold inside the partition reads 4 to 6 ps worse in flat timing than in
# the partition alone, so repair keeps that much in hand.
set hold_margin         6
# Repair holds slews and loads to their limits, which sign-off met (R11).
set slew_margin         0
# Its scan enable tree met sign-off's slew limit with the case analysis
# kept (R13).
set free_scan_enable    0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment    0.25
# No clock trunk here: every net is routed in one global route.
set trunk_route_first   0
# Each threshold voltage's implant needs fillers of its own.
set fill_cells {}
foreach vt $kit_vts {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# ----------------------------------------------------------------------------
# Targets held by the floorplan check
# ----------------------------------------------------------------------------

# Utilization counts cells, taps and memories over the core on the routed
# partition; placed cells other than spares still grow by up to
# routed_growth. From global placement to the routed layout the cell area
# grew by 3.6% (R19), 3.2% (R24) and 2.8% (trial T6, spares aside).
set utilization_of     core
set utilization_target 0.53
set routed_growth      1.037

set pin_edges {
    core_clk      north M5
    ring_clk      north M5
    core_rst_n    north M5
    ring_rst_n    north M5
    scan_en       north M5
    sym_*         north M5
    chan_*        north M5
    gram_*        north M5
    inv_*         north M5
    sample_*      south M5
    ring_in_*     west  M4
    scan_in*      west  M4
    ring_out_*    east  M4
    scan_out*     east  M4
}
set supply_pin_layer M6
