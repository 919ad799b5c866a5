# ============================================================================
# synth_unit.tcl: gatesyn synthesis of one unit at the slow corner
# ============================================================================

lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

source flow/common/kit.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs

set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
read_sdc $sdc

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results                 > $out_dir/synth_results.rpt
report_cell_usage -flat        > $out_dir/synth_cells.rpt
report_checks -path_count 400 -group_path_count 400 -format end > $out_dir/synth_ends.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/synth_paths.rpt
report_worst_slack -max        > $out_dir/synth_slack.rpt
report_estimate                > $out_dir/synth_estimate.rpt
write_netlist $out_dir/1_synth.v
