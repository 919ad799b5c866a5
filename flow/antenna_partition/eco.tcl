# ============================================================================
# eco.tcl: partition fixes on extracted wires
# ============================================================================

# Hold at FF with the level's margin, then slews, loads and setup at SS,
# each round routed again where it changed cells
hook_routed_repair $out_dir/eco_drc.rpt
