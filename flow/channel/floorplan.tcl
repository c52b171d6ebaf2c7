# Channel partition: outline, memories, pins, taps and power grid
source flow/channel/settings.tcl

foreach lef $lef_files { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
set_dont_use $dont_use_cells
read_verilog $build/synth.v
link_design $design
read_sdc $sdc_func
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# Outline from the netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster [format $scan_flop_twin $drive $vt]]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * $cell_area_growth}]
set core_area [expr {($placed_area + $macro_area) / $target_utilization}]
set core_width [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]

# Memories by name: each pattern must find exactly one macro
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)${name}(\\.u_macro)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} { error "memory $name: [llength $found] macros match" }
  return [lindex $found 0]
}
set west [lmap name $west_column { find_macro $name }]
set east [lmap name $east_column { find_macro $name }]
set north [find_macro $north_macro]
set all_macros [concat $west $east [list $north]]
set macro_count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macro_count } }
if {$macro_count != [llength $all_macros]} { error "$macro_count macros in the netlist, [llength $all_macros] placed by name" }

# The memory columns set the least height; the two columns and the north memory, the least width
proc column_height {insts} {
  set height 0.0
  foreach inst $insts { set height [expr {$height + [um [[$inst getMaster] getHeight]]}] }
  return $height
}
set column_width [um [[[lindex $west 0] getMaster] getWidth]]
set least_height [expr {max([column_height $west], [column_height $east]) + 2 * $row_height}]
set least_width [expr {3 * $column_width + 4 * $macro_halo}]
if {$core_height < $least_height} {
  set core_height $least_height
  set core_width [expr {$core_area / $core_height}]
}
set core_width [expr {max($core_width, $least_width)}]
set rows [expr {2 * int(ceil($core_height / $row_height / 2))}]
set sites [expr {int(ceil($core_width / $site_width))}]
# A faster grade drops into the outline of the 2,000 MT/s grade: its core is read from
# that grade's floorplan record, and the memories then stand where they stand there
if {$grade ne ""} {
  set outline [dict create]
  set record [open $released_floorplan/floorplan.rpt r]
  foreach line [split [read $record] \n] {
    if {[llength $line] == 2} { dict set outline {*}$line }
  }
  close $record
  set rows [expr {int(round([dict get $outline core_height_um] / $row_height))}]
  set sites [expr {int(round([dict get $outline core_width_um] / $site_width))}]
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

# Memory columns, flush with the west and east core edges and spread over the core's
# height. The pins lie on the west edge of each macro, so the west column is mirrored
# to face east and the east column stays as drawn, facing west.
proc place_column {insts x orientation} {
  set free [expr {$::core_height - [column_height $insts]}]
  set gap [expr {$free / ([llength $insts] - 1)}]
  set bottom $::core_ly
  foreach inst [lreverse $insts] {
    set y [expr {floor(($bottom - $::core_ly) / $::row_height + 1e-6) * $::row_height + $::core_ly}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set bottom [expr {$bottom + [um [[$inst getMaster] getHeight]] + $gap}]
  }
}
place_column $west $core_lx MY
place_column $east [expr {$core_ux - $column_width}] R0

# Mixture memory upright at the north edge, midway between the columns, its pins
# facing west to the table builder and the mapper. Turned on its side its M4 pins
# would lie on no M4 track, and the router could not reach them.
set north_width [um [[$north getMaster] getWidth]]
set north_height [um [[$north getMaster] getHeight]]
set north_x [expr {($core_lx + $core_ux - $north_width) / 2}]
set north_x [expr {floor(($north_x - $core_lx) / $site_width) * $site_width + $core_lx}]
set north_y [expr {floor(($core_height - $north_height) / $row_height) * $row_height + $core_ly}]
place_macro -macro_name [$north getName] -location [list $north_x $north_y] -orientation $north_orientation

foreach inst $all_macros { $inst setPlacementStatus FIRM }

# Taps and endcaps; the rows around the memories are cut back by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_y

# Pins: sense ports across the north edge, all others in the west part of the south edge
set sense [lsort [lmap port [get_ports $sense_ports] { get_name $port }]]
set spine {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $sense} { lappend spine $name }
}
set spine_end [expr {$spine_pin_share * $die_width}]
if {$grade eq ""} {
  set_io_pin_constraint -pin_names $sense -region top:*
  set_io_pin_constraint -pin_names $spine -region bottom:0-$spine_end
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  # A faster grade keeps every signal pin where the 2,000 MT/s grade has it
  source flow/common/released_pins.tcl
  copy_released_pins $block $released_floorplan/floorplan.def
}

# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' M4 rails cross the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -default -orient {R0 MY} \
  -halo [list $macro_halo $macro_halo_y $macro_halo $macro_halo_y]
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

set_routing_layers -signal $signal_layers -clock $clock_layers

# Record of the outline
set report [open $build/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "expected_cell_area_um2 [format %.1f $placed_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
foreach inst $all_macros {
  set box [$inst getBBox]
  puts $report "macro [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $report

write_db $build/floorplan.odb
write_def $build/floorplan.def
