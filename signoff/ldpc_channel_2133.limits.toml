# Sardoal-LDPC channel partition, speed grade 2133 (2,133 MT/s channel, 1,066.7 MHz core):
# the specification's limits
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
# the memories' specified power at 1.0 GHz, scaled with the clock to 1,066.7 MHz
macro_mw.fakeregfile_64x64 = 1.6
macro_mw.fakeregfile_128x64 = 1.92
macro_mw.fakeram7_256x32 = 1.067
# power and IR drop at full load: the workload run's full-load phase only, not its idle tail
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# core clock, half the channel's 2,133 MT/s
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.9375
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

# the outline of the 2,000 MT/s grade, so that the faster grade drops into the same floorplan
[[goal]]
figure = "die_area_um2"
max = 14880
