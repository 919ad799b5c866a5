# -----------------------------------------------------------------------------
# antenna_partition.toml: antenna partition sign-off configuration
# -----------------------------------------------------------------------------

include = "signoff/antenna_partition.limits.toml"
design  = "designs/antenna_partition.json"

[files]
synth = "build/flow/antenna_partition/1_synth.v"
def   = "build/flow/antenna_partition/6_final.def"
gds   = "build/flow/antenna_partition/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/antenna_partition/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/antenna_partition/shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Port budgets, both modes
# -----------------------------------------------------------------------------

# Symbol and channel buses and the core reset, from the top's bus stations
[[timing.port]]
name      = ["core_rst_n", "sym_*", "chan_valid", "chan_first", "chan_data*"]
input_ns  = [0.0, 0.595]

# Credit back to the channel station
[[timing.port]]
name      = ["chan_credit"]
output_ns = [-0.045, 0.525]

# Gram gather and coefficient return, wired straight to reduce_invert
[[timing.port]]
name      = ["gram_*"]
output_ns = [-0.025, 0.735]

[[timing.port]]
name      = ["inv_*"]
input_ns  = [0.0, 0.64]

# Samples, to the die's south edge
[[timing.port]]
name      = ["sample_*"]
output_ns = [0.0, 0.44]

# Core scan chains, from and to the neighbouring partitions, at least the
# functional mode's budgets
[[timing.port]]
name      = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]"]
input_ns  = [0.0, 0.525]

[[timing.port]]
name      = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
output_ns = [-0.015, 0.57]

# Register ring and its scan chain
[[timing.port]]
name      = ["ring_rst_n", "ring_in_*", "ring_out_*", "scan_in[4]", "scan_out[4]"]
input_ns  = [0.0, 4.325]
output_ns = [-0.03, 4.235]

# Neighbouring blocks: the top's stations and repeaters
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the floorplan stage swaps every flop for its scan twin and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Unread inputs
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["inv_data[53]", "inv_data[54]", "inv_data[55]", "inv_data[56]", "inv_data[57]",
          "inv_data[58]", "inv_data[59]", "inv_data[60]", "inv_data[61]"]
reason = "no beat kind of the coefficient return uses bits 61 to 53, which the top sends as 0 (interface, coefficient, request and pair beats)"

# -----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# -----------------------------------------------------------------------------

# The ring node's request and acknowledge each pass a sync_2ff.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "levels of the four-phase handshake, each into its own sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_ring_node.u_sync_core_running.first_stage"]
reason = "the ring side reads the core reset level only through its own sync_2ff, to answer accesses during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame_write", "u_ring_node.frame_address", "u_ring_node.frame_data"]
reason = "held by the ring side from before the request rises until the acknowledge is seen, so the core samples them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.response_data", "u_ring_node.response_known"]
reason = "written on the same core edge as the acknowledge rises, both under responding, and held until the next request; the ring side loads frame_data from them two ring edges after its first synchronizer stage takes the acknowledge, and set_max_delay 904 bounds both paths"
