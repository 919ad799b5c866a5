# ============================================================================
# final.tcl: fill, extraction and the final views of a level
# ============================================================================

source flow/common/setup.tcl

read_db $out_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

# The database and DEF are written first, since extraction drops the
# router's patches.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_power.v

extract_parasitics -ext_model_file $kit_rc_rules
write_spef $out_dir/6_final.spef
read_spef $out_dir/6_final.spef

set report_stage final
source flow/common/report.tcl
report_worst_slack -min -digits 1 >> $out_dir/final_paths.txt
report_tns -min -digits 1 >> $out_dir/final_paths.txt
report_checks -path_delay min -digits 1 >> $out_dir/final_paths.txt
report_clock_skew > $out_dir/final_skew.txt
report_clock_skew -hold >> $out_dir/final_skew.txt
