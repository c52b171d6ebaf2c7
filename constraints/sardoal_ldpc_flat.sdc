# Sardoal-LDPC top read flat with its partitions: the partitions' own exceptions at their
# ports, which the flat read would otherwise lose (every mode)

# Partition core reset
# Each partition's rst_n asserts asynchronously and releases through the partition's own
# reset synchronizer, whose second stage resolves a late release of the first. As in the
# partition's constraints, the release has no hold or removal check against clk.
set_false_path -hold -through [get_pins u_chan*/rst_n]

# Memory derate
# The memories have a typical view only, which the partition derates by 10% at every
# corner. The flat read keeps that derate, which the top's own constraints do not carry.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
