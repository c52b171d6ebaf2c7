# Sardoal-LDPC top global route: routing guides on M2 to M7, repair on routed estimates

source [file dirname [info script]]/setup.tcl
read_design_corners
read_db $::env(TOP_OUT)/cts.odb
set ::clock_tree_built 1
read_design_modes
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router writes its congestion report only when there is congestion.
set congestion $::env(TOP_OUT)/global_route_congestion.rpt
file delete -force $congestion
global_route -congestion_iterations 50 -congestion_report_file $congestion
estimate_parasitics -global_routing

# Repair
# Hold is mended here only where it misses outright, without the padding of ends that meet
# it narrowly (a margin just under 0): the estimates move every end by a few ps, and the
# repair on the routed wires brings the ends to the margin.
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin -0.1
detailed_placement
check_placement -verbose
global_route -congestion_iterations 50 -congestion_report_file $congestion
global_connect
estimate_parasitics -global_routing

report_stage_timing global_route
write_db $::env(TOP_OUT)/global_route.odb
