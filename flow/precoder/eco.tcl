# ============================================================================
# eco.tcl: top fixes on extracted wires, band kept clear
# ============================================================================

# Hold at FF with the level's margin, then slews, loads and setup at SS
# with the ECO's setup margin, each round routed again where it changed
# cells
hook_routed_repair $out_dir/eco_drc.rpt $eco_setup_margin

# ----------------------------------------------------------------------------
# South band
# ----------------------------------------------------------------------------

# Only the sample ports' buffers may stand in the band under the
# partitions; a cell that repair put there stops the flow.
source flow/precoder/band.tcl
band_check

# The blockage is taken off once no step moves cells, so that fill reaches
# the band's rows.
band_release
