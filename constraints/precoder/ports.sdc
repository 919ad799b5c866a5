# ============================================================================
# ports.sdc: precoder top level, budgets, loads, resets and crossings
# ============================================================================

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing models leave the clock ports undriven, because the model would
# add that driver's delay to every arc.
if {[info exists views_without_clock_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port delays count from the mean clock arrival of the top's registers. The
# flat timing check, which links the partitions' registers in too, gives
# the top's reference register by a procedure of its own
# (scripts/flat_load.tcl).
source /opt/signoff/sdc.tcl
if {[info commands flat_port_reference] ne ""} {
    set core [flat_port_reference core_clk]
    set ring [flat_port_reference ring_clk]
} else {
    set core [at_mean_arrival core_clk]
    set ring [at_mean_arrival ring_clk]
}

# ----------------------------------------------------------------------------
# Fronthaul engine: symbols and channels
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 400 [get_ports {sym_* chan_valid chan_first chan_data*}]
set_input_delay {*}$core -min 0   [get_ports {sym_* chan_valid chan_first chan_data*}]

set_output_delay {*}$core -max 320 [get_ports chan_ready]
set_output_delay {*}$core -min 0   [get_ports chan_ready]

# ----------------------------------------------------------------------------
# Central unit, routed across the fronthaul engine
# ----------------------------------------------------------------------------

set_input_delay {*}$core -max 450 [get_ports {cu_in_valid cu_in_data* cu_out_ready}]
set_input_delay {*}$core -min 0   [get_ports {cu_in_valid cu_in_data* cu_out_ready}]

set_output_delay {*}$core -max 320 [get_ports {cu_in_ready cu_out_valid cu_out_data*}]
set_output_delay {*}$core -min 0   [get_ports {cu_in_ready cu_out_valid cu_out_data*}]

# ----------------------------------------------------------------------------
# Samples, from each partition's sample register
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 320 [get_ports sample*]
set_output_delay {*}$core -min 0   [get_ports sample*]

# ----------------------------------------------------------------------------
# Register ring and the ring scan chains
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_* scan_in[4] scan_in[6]}]
set ring_outputs [get_ports {ring_out_* scan_out[4] scan_out[6]}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Core scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 3 go straight into P0, whose budget at its pins is 525 ps in
# func and 710 ps in shift (the partition's func.sdc and shift.sdc). The port
# is given 290 ps; the top's wires and hold buffers take the rest.
set partition_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay  {*}$core -max 290 $partition_scan_in
set_input_delay  {*}$core -min 0   $partition_scan_in

set_input_delay  {*}$core -max 400 [get_ports {scan_in[5]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[5]}]

set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5]}]
set_output_delay {*}$core -max 320 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asserted asynchronously into reset_sync and leave it on
# their own clock, so the port keeps only a bound to the synchronizer and no
# hold check. The delay of 0 only names each reset's clock.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency 904 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------------

# Core and ring meet only in the ring nodes' four-phase handshakes. The
# request and acknowledge pass sync_2ff, and the address and data are held
# stable for the whole handshake, so one core period bounds every crossing
# and hold does not apply.
set_max_delay -ignore_clock_latency 904 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 904 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold is not checked across the handshake, whose data is held stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
