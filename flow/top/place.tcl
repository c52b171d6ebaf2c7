# Sardoal-LDPC top placement: unit regions in the spine, global placement, timing at SS

source [file dirname [info script]]/setup.tcl
read_design_views
read_db $::env(TOP_OUT)/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Spine geometry, from the rows of the floorplan
set spine_low 1e12
set spine_high 0
set spine_west 1e12
set spine_east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_low [expr {min($spine_low, [$box yMin])}]
  set spine_high [expr {max($spine_high, [$box yMax])}]
  set spine_west [expr {min($spine_west, [$box xMin])}]
  set spine_east [expr {max($spine_east, [$box xMax])}]
}
set spine_span [expr {$spine_high - $spine_low}]

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}

proc unit_cells {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[regexp $pattern [$inst getName]]} { lappend found $inst }
  }
  return $found
}

proc make_region {name insts x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "place: region $name with [llength $insts] cells, [format %.1f [expr {($x2 - $x1) / 1000.0}]] x [format %.1f [expr {($y2 - $y1) / 1000.0}]] um"
}

# West end of the spine
# Register block, retry manager, concentrator output stage and the clock root sit next to
# their ports; the MBIST controller and the TAP follow east of them.
set west_cells [unit_cells {^(u_axi_regs|u_retry_manager|u_concentrator|u_clock_reset)[./]}]
set west_width [expr {max(20000.0, [cell_area $west_cells] / ($region_density * $spine_span))}]
set west_x2 [expr {$spine_west + $west_width}]
if {[llength $west_cells]} {
  make_region spine_west $west_cells $spine_west $spine_low $west_x2 $spine_high
}

set test_cells [unit_cells {^(u_mbist_ctrl|u_jtag_tap)[./]}]
set test_width [expr {max(10000.0, [cell_area $test_cells] / ($region_density * $spine_span))}]
if {[llength $test_cells]} {
  make_region spine_test $test_cells [expr {$west_x2 + 2000}] $spine_low [expr {$west_x2 + 2000 + $test_width}] $spine_high
}

# Decision pipeline registers
# Each partition's decision stream is registered in the spine right in front of the
# partition's spine-side pins, which lie in the west 40% of its edge.
for {set channel 0} {$channel < 8} {incr channel} {
  set cells [unit_cells "^u_spine${channel}\[./\]"]
  if {![llength $cells]} continue
  set partition [[$block findInst u_chan$channel] getBBox]
  set x1 [$partition xMin]
  set x2 [expr {$x1 + 0.4 * [$partition getDX]}]
  set depth [expr {max(5000.0, [cell_area $cells] / ($region_density * ($x2 - $x1)))}]
  if {$channel < 4} {
    make_region spine$channel $cells $x1 [expr {$spine_high - $depth}] $x2 $spine_high
  } else {
    make_region spine$channel $cells $x1 $spine_low $x2 [expr {$spine_low + $depth}]
  }
}

# Global placement
set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Long spine wires get buffered and the worst paths mended before legalization
repair_design -max_wire_length 180 -case_ports
repair_timing -setup -skip_buffer_removal
detailed_placement

# The regions only steer the placer: they go once the cells are legal, so that later
# stages and repairs may move cells freely.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
global_connect
estimate_parasitics -placement

# Timing at SS
set report $::env(TOP_OUT)/place_timing_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_wns >> $report
report_tns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -format end >> $report
puts "place: worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps at $corner"

write_db $::env(TOP_OUT)/placed.odb
write_def $::env(TOP_OUT)/sardoal_ldpc_placed.def
