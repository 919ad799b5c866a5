# ============================================================================
# floorplan.tcl: floorplan stage driver
# ============================================================================

source flow/common/setup.tcl

read_verilog $out_dir/1_synth.v
link_design $level
read_sdc constraints/$level/func.sdc
source $platform/setRC.tcl

source flow/$level/floorplan.tcl
source flow/common/scan_replace.tcl
source flow/$level/power.tcl

write_db  $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
