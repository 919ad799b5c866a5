# ============================================================================
# handoff.tcl: abstract and timing model of a level
# ============================================================================

# One session for each corner, because a timing model written with several
# corners loaded takes the slow clock-to-output. The timing models and the
# abstract come from the views mode, whose clock ports are undriven. The
# constraints of each mode are sign-off's own (make handoff).
source flow/common/setup.tcl

read_db $out_dir/6_final.odb
set ::clock_tree_built 1
set mode    $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
read_sdc constraints/$level/$mode.sdc
set_propagated_clock [all_clocks]
read_spef build/signoff/$level/parasitics/$corner.spef

file mkdir $handoff
set role [dict get {SS slow TT typical FF fast} $corner]
if {$mode ne "views"} {
    error "handoff: mode $mode; the models and the abstract come from the views mode"
}
write_timing_model -library_name ${level}_$role $handoff/${level}_$role.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
}
