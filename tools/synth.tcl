# ============================================================================
# synth.tcl: gatesyn synthesis of one level
# ============================================================================

lassign $argv level out_dir
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

source flow/common/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lib [kit_libs SS] {
    read_liberty $lib
}
read_liberty $kit_memory_lib

# The top needs the placed partition's views beside its own output folder;
# without them the partition would be taken as an empty box.
if {$level eq "precoder"} {
    set partition_lib [file dirname $out_dir]/antenna_partition/views/antenna_partition_slow.lib
    if {![file exists $partition_lib]} {
        error "synth: no partition timing view at $partition_lib"
    }
    read_liberty $partition_lib
}

read_lef $kit_tech_lef
read_lef {*}$kit_cell_lefs
read_lef $kit_memory_lef

set_dont_use $kit_dont_use
set_tie_cells -high $kit_tie_high -low $kit_tie_low

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and values so that the sign-off RTL check and the
# equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$level eq "precoder"} {
    read_rtl -blackbox antenna_partition
}
if {[llength $kept_modules]} {
    set_keep_hierarchy $kept_modules
}
read_rtl -top $level {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc

# Synthesis aims 5% past the sign-off derate, for what placement loses.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay  1.10

synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

report_results
report_results          > $out_dir/synth_results.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_estimate         > $out_dir/synth_estimate.rpt
write_netlist -flat -paths $out_dir/1_synth.v
