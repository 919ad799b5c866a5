# ============================================================================
# ports.sdc: antenna partition, budgets, loads and crossings
# ============================================================================

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memory model is typical-only, so its arcs carry twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views leave the clock ports undriven, because the model would
# add that driver's delay to every arc.
if {[info exists views_without_clock_drivers]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# Symbol and channel buses, from the top's bus stations
# ----------------------------------------------------------------------------

set station_inputs [get_ports {core_rst_n sym_* chan_valid chan_first chan_data*}]
set_input_delay {*}$core -max 595 $station_inputs
set_input_delay {*}$core -min 0   $station_inputs

set_output_delay {*}$core -max 525 [get_ports chan_credit]
set_output_delay {*}$core -min -45 [get_ports chan_credit]

# ----------------------------------------------------------------------------
# Gram gather and coefficient return, wired straight to reduce_invert
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 735 [get_ports gram_*]
set_output_delay {*}$core -min -25 [get_ports gram_*]

set_input_delay {*}$core -max 640 [get_ports inv_*]
set_input_delay {*}$core -min 0   [get_ports inv_*]

# ----------------------------------------------------------------------------
# Samples, to the die's south edge
# ----------------------------------------------------------------------------

set_output_delay {*}$core -max 440 [get_ports sample_*]
set_output_delay {*}$core -min 0   [get_ports sample_*]

# ----------------------------------------------------------------------------
# Register ring and its scan chain
# ----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_rst_n ring_in_* scan_in[4]}]
set ring_outputs [get_ports {ring_out_* scan_out[4]}]
set_input_delay  {*}$ring -max 4325 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4235 $ring_outputs
set_output_delay {*}$ring -min -30  $ring_outputs

# ----------------------------------------------------------------------------
# Ring to core crossings
# ----------------------------------------------------------------------------

# Core and ring meet only in the ring node's four-phase handshake. The request
# and acknowledge pass sync_2ff, and the address and data are held stable for
# the whole handshake, so one core period bounds every crossing and hold does
# not apply.
set_max_delay -ignore_clock_latency 904 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 904 -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold is not checked across the handshake, whose data is held stable.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
