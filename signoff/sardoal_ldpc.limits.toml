# Sardoal-LDPC top level: the specification's limits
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
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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

# sense ports, PHY adjacent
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

# outline from the partitions at 54% utilization, 11.8 um channels and the 80 um spine: 432.86 x 400.41 um
[[goal]]
figure = "die_area_um2"
max = 173400
