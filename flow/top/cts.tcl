# Sardoal-LDPC top clock tree: trees balanced against the partitions' insertion, repair, timing at SS

source [file dirname [info script]]/setup.tcl
read_design_views
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]

# Clock trees
# The partitions' views give the insertion behind their clock pins, and the tree brings the
# top's own registers to the same arrival. The spine's clock wires are estimated on M5.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing -setup -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# Timing at SS
set report $::env(TOP_OUT)/cts_timing_$corner.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -format end >> $report
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -format end >> $report
puts "cts: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps at $corner"

write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/sardoal_ldpc_cts.def
