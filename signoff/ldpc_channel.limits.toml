# Sardoal-LDPC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 26,000 cells of one partition
cells = 52000

[limits]
# 3% at 1.25 x full load is 2.4% at the full-load power of the run. The partition's share
# is 0.6% and the top's 1.8%; the partition's grid measured 0.29% against its first share of 0.8%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.0
# power and IR drop at full load: the workload run's full-load phase only, not its idle tail
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift and scan capture, both at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# longest iteration at 32 lanes: 4 x (36 + 8)
[[goal]]
figure = "bench_iteration_cycles"
max = 176

# outline at 54% utilization, from the synthesized area at RTL freeze: 95.31 x 156.06 um
[[goal]]
figure = "die_area_um2"
max = 14880
