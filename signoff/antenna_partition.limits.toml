# -----------------------------------------------------------------------------
# antenna_partition.limits.toml: antenna partition, specification targets
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the partition's estimate of 24,000

# -----------------------------------------------------------------------------
# Power and routing
# -----------------------------------------------------------------------------

# The partition's share of the 3% static drop per rail
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Memory power is an estimate.
[power]
macro_mw = { fakeram_256x64 = 2.5 }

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
# Outline at RTL freeze
# -----------------------------------------------------------------------------

# 120.42 x 134.46 um, at 53% utilization
[[goal]]
figure = "die_area_um2"
max    = 16192
