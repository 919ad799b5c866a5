# ============================================================================
# cts.tcl: clock tree stage and setup repair
# ============================================================================

source flow/common/setup.tcl

read_db $out_dir/3_place.odb
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl
if {[llength $estimate_layers]} {
    set_wire_rc -signal -layers $estimate_layers
}
# Clock wires run on M5 and above, well under the platform's average.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
source $::env(FLOW_HOOKS)
hook_place_settings
hook_estimate_rules

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

source flow/common/spares.tcl
spares_off_clock
source flow/$level/clock.tcl
spares_on_leaves
spares_hold_flops

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------

# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $out_dir/cts_skew.txt
report_clock_skew -hold >> $out_dir/cts_skew.txt

# ----------------------------------------------------------------------------
# Repair: setup at SS
# ----------------------------------------------------------------------------

# Hold waits for global routing. On placement's estimate of the clock wires
# the top's north port inputs missed hold by up to 92 ps, about 40 ps more
# than on the routed layout, so the buffers put in here were too many (R13).
hook_repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source flow/common/vt_limit.tcl
detailed_placement
check_placement
estimate_parasitics -placement

set report_stage cts
source flow/common/report.tcl
report_checks -path_delay min -digits 1 -group_path_count 5 -format end >> $out_dir/cts_paths.txt
report_worst_slack -min -digits 1 >> $out_dir/cts_paths.txt

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
