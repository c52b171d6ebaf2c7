# Sardoal-LDPC top level, speed grade 2133 (2,133 MT/s channel, 1,066.7 MHz core):
# the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# 3% at 1.25 x full load is 2.4% at the full-load power of the run. The top's share
# is 1.8% and the partition's 0.6%; the partition's grid measured 0.29% against its first share of 0.8%.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "SS"
# power and IR drop at full load: the workload run's full-load phase only, not its set-up,
# idle and two-channel phases
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# AXI4-Lite clock, divided by 2 from clk
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.875
uncertainty_ns = [0.010, 0.030]

# core clock, half the channel's 2,133 MT/s
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.010, 0.030]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift and scan capture, both at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# sense ports, PHY adjacent; the interface budgets are the same in ps as at 2,000 MT/s
[[timing.port]]
name = "sns*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# host bus, buffer manager far
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# retry requests
[[timing.port]]
name = "rty_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# last sense beat to last host beat, three iterations, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 600

# longest iteration at 32 lanes: 4 x (36 + 8)
[[goal]]
figure = "bench_iteration_cycles"
max = 176

# the outline of the 2,000 MT/s grade, so that the faster grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 173400
