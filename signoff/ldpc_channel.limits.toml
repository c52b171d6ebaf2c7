# Sardoal-LDPC channel partition: the specification's limits
kind = "block"
kit = "asap7"

# ceiling: twice the planned 26,000 cells of one partition
cells = 52000

[limits]
# 3% at 1.25 x full load is 2.4% at the full-load power of the run; the partition's share
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "func"
corner = "SS"
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_256x32 = 1.0

# core clock
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# longest iteration at 32 lanes: 4 x (36 + 8)
[[goal]]
figure = "bench_iteration_cycles"
max = 176
