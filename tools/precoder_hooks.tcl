# ============================================================================
# precoder_hooks.tcl: laypnr's own settings for the top's clock trunk
# ============================================================================

# A trunk net's layer range and greatest routed length, kept by the global
# and the detailed router as far as they can. A net with a greatest length
# is routed first and gives way last. Both settings are stored with the net
# in the database, so that every later routing stage keeps them.
proc hook_trunk_routing {net layers greatest} {
    set_net_routing -layers $layers -max_length $greatest $net
}
