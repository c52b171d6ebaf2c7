# Channel partition: global and detailed routing, timing on extracted wires, final views
source flow/channel/settings.tcl

define_corners slow fast
foreach lib $liberty_files { read_liberty -corner slow $lib }
foreach lib $liberty_files_fast { read_liberty -corner fast $lib }
set_dont_use $dont_use_cells
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

global_route -congestion_iterations 50
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_iterations 50

detailed_route -output_drc $build/route_drc.rpt

# Repair on the routed wires, where the tool has a hook for it
if {[file exists tools/route_repair.tcl]} {
  source tools/route_repair.tcl
}

filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $build/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set report $build/route_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set figures [open $build/route_figures.rpt w]
foreach corner {slow fast} {
  puts $figures "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $figures "setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]"
  puts $figures "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
close $figures
