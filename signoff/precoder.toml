# -----------------------------------------------------------------------------
# precoder.toml: precoder top-level sign-off configuration
# -----------------------------------------------------------------------------

include = ["signoff/precoder.limits.toml", "build/flow/precoder/power_sources.toml"]
design  = "designs/precoder.json"
patience = 4

[files]
synth = "build/flow/precoder/1_synth.v"
def   = "build/flow/precoder/6_final.def"
gds   = "build/flow/precoder/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/precoder/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/precoder/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories and partitions
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Views of the routed partition
[[macro]]
name  = "antenna_partition"
lef   = "build/flow/antenna_partition/views/antenna_partition.lef"
gds   = "build/flow/antenna_partition/6_final.gds"
lib   = { slow = "build/flow/antenna_partition/views/antenna_partition_slow.lib", typical = "build/flow/antenna_partition/views/antenna_partition_typical.lib", fast = "build/flow/antenna_partition/views/antenna_partition_fast.lib" }

# -----------------------------------------------------------------------------
# Port budgets, scan chains in both modes
# -----------------------------------------------------------------------------

# Chains 0 to 3 enter P0 directly, whose budget at its pins is 0.525 ns in
# func and 0.710 ns in shift
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
input_ns  = [0.0, 0.29]

[[timing.port]]
name      = ["scan_in[5]"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[5]"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = ["scan_in[4]", "scan_in[6]", "scan_out[4]", "scan_out[6]"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Port budgets, shift mode
# -----------------------------------------------------------------------------

# The shift mode keeps the functional port delays against its 10 ns clocks.
[[timing.port]]
name      = ["sym_*", "chan_valid", "chan_first", "chan_data*"]
modes     = ["shift"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = ["chan_ready"]
modes     = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = ["cu_in_valid", "cu_in_data*", "cu_out_ready"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = ["cu_in_ready", "cu_out_valid", "cu_out_data*", "sample*"]
modes     = ["shift"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Resets and crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------

# Both external resets are asserted asynchronously and leave reset_sync on
# their own clock.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asynchronous resets, each into its own reset_sync at the west edge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "levels of the four-phase handshake, each into its own sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_write", "u_ring_node.frame_address", "u_ring_node.frame_data"]
reason = "held by the ring side from before the request rises until the acknowledge is seen, so the core samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.response_data", "u_ring_node.response_known"]
reason = "written on the same core edge as the acknowledge rises, both under responding, and held until the next request; the ring side loads frame_data from them two ring edges after its first synchronizer stage takes the acknowledge, and set_max_delay 904 bounds both paths"

# The ring node watches the core reset only through its own sync_2ff.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset_sync.reset_out_n"]
to     = ["u_ring_node.u_sync_core_running.first_stage"]
reason = "the ring side reads the core reset level through a sync_2ff, to answer accesses during a core reset"

# Inside the partition the core reset reaches the ring clock only through the
# ring node's sync_2ff, which the partition's own configuration checks.
[[crossing]]
scheme = "other"
from   = ["u_station_symbol_west.data_out[89]", "u_station_symbol_east.data_out[89]"]
to     = ["u_partition_*.core_rst_n"]
reason = "core reset into the partitions, whose ring side takes it through a sync_2ff"
