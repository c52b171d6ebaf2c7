# Sardoal-LDPC top read flat with its partitions: the partitions' own exceptions at their
# ports, which the flat read would otherwise lose (both modes)

# Partition core reset
# Each partition's rst_n asserts asynchronously and releases through the partition's own
# reset synchronizer, whose second stage resolves a late release of the first. As in the
# partition's constraints, the release has no hold or removal check against clk.
set_false_path -hold -through [get_pins u_chan*/rst_n]
