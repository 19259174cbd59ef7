# ------------------------------------------------------------------------------
# griselinia_cs_3lane.limits.toml : limits of the three-lane derivative
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 84000   # twice the planned 42,000: three lanes of 12,000 and 6,000 at the block level

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power for IR drop
[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64     = 2.5

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Slice input
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Results
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# Register interface
[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clock, reset, phase and scan
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# Scan shift
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_slice_cycles"
max    = 4100

[[goal]]
figure = "lane_slice_interval_cycles"
value  = "bench_slice_interval_cycles * bench_lanes"
max    = 4100

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline follows from 52% starting utilization at three lanes, 5:1.
# The bound is 86% of the four-lane die (19,727.1 um2).
[[goal]]
figure = "die_area_um2"
max    = 17000
