# -----------------------------------------------------------------------------
# precoder.limits.toml: precoder top level, specification targets
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000                      # twice the top's own estimate of 16,000

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

# The 3% static drop per rail is shared: 2.5% here, 0.5% in each partition.
[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.90422             # 1,105.92 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.008, 0.027]

# -----------------------------------------------------------------------------
# Port budgets, functional mode
# -----------------------------------------------------------------------------

[[timing.port]]
name      = ["sym_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]

[[timing.port]]
name      = ["chan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.40]
output_ns = [0.0, 0.32]

# Routed across the fronthaul engine
[[timing.port]]
name      = ["cu_in_*", "cu_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = ["sample*"]
modes     = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Neighboring blocks
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# -----------------------------------------------------------------------------
# Throughput and latency, from the top workload's FIGURE lines
# -----------------------------------------------------------------------------

[[goal]]
figure = "bench_tone_cycles"
max    = 8

[[goal]]
figure = "bench_tone_latency_cycles"
max    = 15

[[goal]]
figure = "bench_tone_latency_spread_cycles"
max    = 0

[[goal]]
figure = "bench_group_loop_cycles"
max    = 23

# -----------------------------------------------------------------------------
# Outline at RTL freeze
# -----------------------------------------------------------------------------

# 998.676 x 169.83 um: eight partitions at 53% utilization, 4.428 um channels
[[goal]]
figure = "die_area_um2"
max    = 169606
