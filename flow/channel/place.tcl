# Channel partition: timing-driven placement, design repair and legal placement
source flow/channel/settings.tcl

foreach lib $liberty_files { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $build/scan.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Constraints reach every endpoint. rst_n alone has no input delay: it is asynchronous
# and bounded by its maximum delay instead.
with_output_to_variable check_text {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
}
puts $check_text
if {[string trim $check_text] ne ""} { error "check_setup reports gaps in the constraints" }
with_output_to_variable check_text { check_setup -verbose -no_input_delay }
set missing [lrange [split [string trim $check_text] \n] 1 end]
if {[lsort [lmap port $missing { string trim $port }]] ni {{} rst_n}} {
  puts $check_text
  error "inputs without a delay besides rst_n"
}

# A buffer at every port, next to its pin
buffer_ports -inputs -outputs -buffer_cell $port_buffer

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The moves of the last step can leave a slew or load over its limit
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Supplies: every cell on the grid, both nets in one piece
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Timing at the slow corner, ideal clocks before the tree
estimate_parasitics -placement
set report $build/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

# Figures for the run table and the floorplan check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr cells
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set figures [open $build/place_figures.rpt w]
puts $figures "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $figures "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $figures "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $figures "instances $cells"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "utilization_pct [format %.2f [expr {100.0 * $used / $core_area}]]"
close $figures

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells [list $tap_master] $build/place.v
