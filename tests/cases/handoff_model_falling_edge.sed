# ============================================================================
# handoff_model_falling_edge.sed: cu_out_valid launched on the falling edge
# ============================================================================

/^    pin("cu_out_valid") {$/,/^    }$/s/timing_type : rising_edge;/timing_type : falling_edge;/
