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

# Spare clusters on a grid over the logic between the memory columns, fixed before the
# repairs and legalization so that the logic settles around them
source flow/common/spares.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set logic_x1 [$core xMin]
set logic_x2 [$core xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] == [$core xMin]} { set logic_x1 [expr {max($logic_x1, [$box xMax] + $halo)}] }
  if {[$box xMax] == [$core xMax]} { set logic_x2 [expr {min($logic_x2, [$box xMin] - $halo)}] }
}

set sync_x 0.0
set sync_y 0.0
set sync_cells 0
foreach inst [$block getInsts] {
  if {![string match $reset_sync_pattern [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set sync_x [expr {$sync_x + $x}]
  set sync_y [expr {$sync_y + $y}]
  incr sync_cells
}
if {!$sync_cells} { error "no reset synchronizer cells match $reset_sync_pattern" }
set sync_x [expr {$sync_x / $sync_cells}]
set sync_y [expr {$sync_y / $sync_cells}]

set pitch_x [expr {double($logic_x2 - $logic_x1) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set anchors {}
set nearest ""
set nearest_distance 1e30
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set index [expr {$row * $spare_columns + $column}]
    set x [expr {round($logic_x1 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lappend anchors [list [format c%02d $index] $x $y [expr {$index % 4 == 3}] 0]
    set distance [expr {hypot($x - $sync_x, $y - $sync_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
}
lset anchors $nearest 4 1
set allowed [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
spare_clusters $anchors $allowed $halo $build/spares.rpt

# Every register clock pin has a clock, save those of spare flops and clock gates, whose
# clock pin is on their cluster's tie net until a fix takes them into use
with_output_to_variable check_text { check_setup -verbose -no_clock }
set unclocked {}
set spare_pins 0
foreach line [split [string trim $check_text] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} continue
  set pin [get_pins -quiet $line]
  if {$pin eq ""} { error "check_setup: line not understood: $line" }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [is_spare $inst]} {
    incr spare_pins
  } else {
    lappend unclocked $line
  }
}
puts "place: $spare_pins unclocked pins, all on spare cells"
if {[llength $unclocked]} { error "unclocked register pins: [lrange $unclocked 0 9]" }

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
