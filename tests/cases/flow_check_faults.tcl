# ============================================================================
# flow_check_faults.tcl: faults the flow's CI checks must stop on
# ============================================================================

source flow/common/setup.tcl
read_db $out_dir/2_floorplan.odb

# A delay on a port that does not exist
with_output_to_variable sdc_messages {
    read_sdc constraints/$level/func.sdc
    set_input_delay -clock core_clk 100 [get_ports no_such_port]
}

# A memory moved onto its neighbour, out of the core
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setLocation 0 0
        break
    }
}

# The unstitched scan inputs are unconstrained endpoints, and the unplaced
# cells are off the rails.
source flow/common/checks.tcl
