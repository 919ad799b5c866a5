# ============================================================================
# place.tcl: placement stage driver
# ============================================================================

source flow/common/setup.tcl
set stop_after $::env(FLOW_STOP)

read_db $out_dir/2_floorplan.odb
with_output_to_variable sdc_messages { read_sdc constraints/$level/func.sdc }
puts $sdc_messages
source $platform/setRC.tcl
if {[llength $estimate_layers]} {
    set_wire_rc -signal -layers $estimate_layers
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $kit_dont_use
source $::env(FLOW_HOOKS)
hook_place_settings

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

set placement_options {}
if {$place_routability} {
    lappend placement_options -routability_driven
}
global_placement -timing_driven {*}$placement_options -density $place_density

# Spare clusters at legal sites near the globally placed logic, fixed
# before legalization, so that the logic makes room round them
source flow/common/spares.tcl
spares_place

# Regions act as fences in legalization, and the buffers that the resizer
# adds join no group, so every later buffer would be pushed out of them, far
# from the cells that it serves. The regions are therefore released once
# their members are legal; later steps move cells only locally.
detailed_placement
set block [ord::get_db_block]
foreach group [$block getGroups] {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# Chains are threaded by the legal locations.
source flow/common/scan_stitch.tcl
buffer_ports
source flow/common/port_buffers.tcl

# The top's sample port buffers go into the south band.
if {[file exists flow/$level/band.tcl]} {
    source flow/$level/band.tcl
    band_place
}
detailed_placement
estimate_parasitics -placement

source flow/common/checks.tcl

if {$stop_after eq "global"} {
    set report_stage global
    source flow/common/report.tcl
    write_db  $out_dir/3_global.odb
    write_def $out_dir/3_global.def
    write_verilog $out_dir/3_global.v
    exit
}

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------

hook_repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
source flow/common/vt_limit.tcl
detailed_placement
estimate_parasitics -placement

set report_stage place
source flow/common/report.tcl
if {[file exists flow/$level/buses.tcl]} {
    source flow/$level/buses.tcl
}
write_db  $out_dir/3_place.odb
write_def $out_dir/3_place.def
write_verilog $out_dir/3_place.v
