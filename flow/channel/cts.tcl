# Channel partition: clock tree, then setup and hold repair at the slow and fast corners
source flow/channel/settings.tcl

define_corners slow fast
foreach lib $liberty_files { read_liberty -corner slow $lib }
foreach lib $liberty_files_fast { read_liberty -corner fast $lib }
set_dont_use $dont_use_cells
read_db $build/place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once the tree stands,
# so the constraints are read again
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $build/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
foreach corner {slow fast} {
  puts "$corner: setup [worst_slack -max -corner $corner] hold [worst_slack -min -corner $corner]" 
}
report_clock_skew -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set figures [open $build/cts_figures.rpt w]
foreach corner {slow fast} {
  puts $figures "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $figures "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
close $figures

write_db $build/cts.odb
write_def $build/cts.def
