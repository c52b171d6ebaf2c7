# Sardoal-LDPC top floorplan: outline, partitions, keep-out, pins, power grid and taps

source [file dirname [info script]]/setup.tcl
read_design_views
read_verilog $::env(TOP_NETLIST)
link_design sardoal_ldpc
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

# Outline
# The die follows from the partition's abstract: two rows of four partitions, plain channels
# of at most 12 um between neighbours, the spine between the rows and a margin for the ports.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_master [[ord::get_db] findMaster ldpc_channel]
set partition_width [expr {[$channel_master getWidth] / double($dbu)}]
set partition_height [expr {[$channel_master getHeight] / double($dbu)}]

proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

set partition_pitch [snap_down [expr {$partition_width + $channel_width}] $column_step]
set array_width [expr {3 * $partition_pitch + $partition_width}]
set die_width [snap_up [expr {$array_width + 2 * $edge_x}] $column_step]
set south_y [snap_up $edge_y $row_step]
set spine_low [expr {$south_y + $partition_height}]
set north_y [snap_up [expr {$spine_low + $spine_height}] $row_step]
set spine_high $north_y
set die_height [snap_up [expr {$north_y + $partition_height + $edge_y}] $row_step]
set first_x [snap_down [expr {($die_width - $array_width) / 2}] $column_step]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $first_x $edge_row_margin [expr {$first_x + $array_width}] [expr {$die_height - $edge_row_margin}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, partition [format %.3f $partition_width] x [format %.3f $partition_height] um, channel [format %.3f [expr {$partition_pitch - $partition_width}]] um, spine [format %.3f [expr {$spine_high - $spine_low}]] um"

# Partitions
# The north row is placed R0 and the south row MX, so that sense pins face the die edge
# and every other pin faces the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$first_x + $column * $partition_pitch}]
  place_macro -macro_name u_chan$column -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name u_chan[expr {$column + 4}] -location [list $x $south_y] -orientation MX -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ldpc_channel"} { $inst setPlacementStatus FIRM }
}

# Monitor keep-out
# 40 x 40 um on the spine's centre line, 60 um east of the die's centre: no cells and
# no routing on M1 to M7.
set keepout_x [expr {$die_width / 2 + $keepout_offset - $keepout_size / 2}]
set keepout_y [expr {($spine_low + $spine_high) / 2 - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
odb::dbBlockage_create $block {*}$keepout_dbu
set tech [ord::get_db_tech]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_dbu
}

# Rows
# The top's own cells live in the spine, except the sense ports' buffers, which sit in the
# strips between the die edge and the partitions. Rows elsewhere are removed, and the rows
# that cross the keep-out are split around it.
set spine_low_dbu [expr {round(($spine_low + $spine_row_margin) * $dbu)}]
set spine_high_dbu [expr {round(($spine_high - $spine_row_margin) * $dbu)}]
set south_strip_dbu [expr {round(($south_y - $spine_row_margin) * $dbu)}]
set north_strip_dbu [expr {round(($north_y + $partition_height + $spine_row_margin) * $dbu)}]
lassign $keepout_dbu keep_x1 keep_y1 keep_x2 keep_y2
set site_dbu [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_strip_dbu || [$box yMin] >= $north_strip_dbu} continue
  if {[$box yMin] < $spine_low_dbu || [$box yMax] > $spine_high_dbu} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= $keep_y1 || [$box yMin] >= $keep_y2} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x_low [$box xMin]
  set x_high [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_x1 - $x_low) / $site_dbu}]
  set east_start [expr {$x_low + (($keep_x2 - $x_low + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {($x_high - $east_start) / $site_dbu}]
  odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL $west_sites $site_dbu
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $site_dbu
}

# Pins
# A faster grade keeps every pin where the 2,000 MT/s grade has it, so that it drops into
# the same chip floorplan.
# The 2,000 MT/s grade keeps the pins that its first release derived below, from the
# released pin file, since the top's netlist and so the pin placer's result change with
# every new partition view.
source flow/common/released_pins.tcl
if {$grade ne ""} {
  copy_released_pins $block $::env(RELEASED_TOP)/floorplan.def
} elseif {[file exists flow/top/released_pins.def]} {
  copy_released_pins $block flow/top/released_pins.def
} else {
  # Sense ports
  # Each sense port sits on the die edge straight in front of the partition pin that it
  # feeds, on that pin's layer.
  proc partition_pin_box {inst pin_name} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { return {} }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL"} continue
        set box [odb::Rect]
        $box init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        [$inst getTransform] apply $box
        return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    return {}
  }

  set sense_leftover {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^sns([0-7])_(.*)$} $name -> channel pin_name]} continue
    set inst [$block findInst u_chan$channel]
    set found [partition_pin_box $inst sns_$pin_name]
    set north [expr {$channel < 4}]
    if {![llength $found]} {
      lappend sense_leftover $name $north
      continue
    }
    lassign $found layer x1 y1 x2 y2
    set facing [expr {$north ? $y2 >= [[$inst getBBox] yMax] : $y1 <= [[$inst getBBox] yMin]}]
    if {!$facing || [[$tech findLayer $layer] getDirection] ne "VERTICAL"} {
      lappend sense_leftover $name $north
      continue
    }
    set x [expr {($x1 + $x2) / 2.0 / $dbu}]
    set y [expr {$north ? $die_height : 0.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  foreach {name north} $sense_leftover {
    regexp {^sns([0-7])_} $name -> channel
    set column [expr {$channel % 4}]
    set x1 [expr {$first_x + $column * $partition_pitch}]
    set x2 [expr {$x1 + $partition_width}]
    set_io_pin_constraint -pin_names $name -region [expr {$north ? "top" : "bottom"}]:$x1-$x2
  }
  puts "floorplan: [expr {[llength $sense_leftover] / 2}] sense ports placed by region"

  # West and east ports
  # Host bus, AXI4-Lite, retry requests, clock and resets enter the spine from the west;
  # the test ports enter from the east.
  proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
    return $names
  }
  set spine_region [format "%.3f-%.3f" [expr {$spine_low + 2}] [expr {$spine_high - 2}]]
  set west_ports [port_names {host_* axi_* rty_* clk rst_n rst_axi_n}]
  set east_ports [port_names {tck tms tdi tdo trst_n scan_mode scan_en scan_in* scan_out*}]
  set_io_pin_constraint -pin_names $west_ports -region left:$spine_region
  set_io_pin_constraint -pin_names $east_ports -region right:$spine_region
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks
}

# Power grid
# Rails on M1 and M2 in the spine, M5 and M6 straps from the rails up to M7, M7 straps over the
# whole die that also join the partitions' M6 supply pins, and an M8-M9 mesh under the bumps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset 2.0 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The ASAP7 spacing rule for V6 asks for cuts 0.34 by 0.08 um apart.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The M8 to M9 cuts keep to 0.114 um, as the ASAP7 spacing rule for V8 asks.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The partitions bring their supply on M6 straps, which the M7 straps above them join.
define_pdn_grid -name partitions -macro -cells ldpc_channel -voltage_domains CORE
# The ASAP7 spacing rule for V6 asks for cuts 0.34 by 0.08 um apart.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# The strips' M5 straps stop at their rows: the partitions' sense pins are M5 shapes on
# the partitions' edges, and straps that ran on to the edge crowded the wires into them.
set m5 [$tech findLayer M5]
set north_top [expr {$north_y + $partition_height}]
set pin_bands {}
foreach {y1 y2} [list [expr {$south_y - $spine_row_margin + $row_height / 2}] $south_y \
    $north_top [expr {$north_top + $spine_row_margin - $row_height / 2}]] {
  lappend pin_bands [odb::dbObstruction_create $block $m5 [expr {round($first_x * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round(($first_x + $array_width) * $dbu)}] [expr {round($y2 * $dbu)}]]
}
pdngen
foreach band $pin_bands { odb::dbObstruction_destroy $band }

# Bumps
# VDD and VSS bumps alternate on a 50 um grid centred on the die. Each bump becomes a pin
# on the M9 straps of its net under its 16 um pad.
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set m9 [$tech findLayer M9]
set bump_count 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  # The grid's own pins at the die edge would feed the mesh where no bump is, so they go.
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set wanted [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      if {$wanted ne $net_name} continue
      set cx [expr {round(($bump_x0 + $i * $bump_pitch) * $dbu)}]
      set cy [expr {round(($bump_y0 + $j * $bump_pitch) * $dbu)}]
      set half [expr {round($bump_pad / 2 * $dbu)}]
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        set x1 [expr {max($sx1, $cx - $half)}]
        set x2 [expr {min($sx2, $cx + $half)}]
        set y1 [expr {max($sy1, $cy - $half)}]
        set y2 [expr {min($sy2, $cy + $half)}]
        if {$x1 >= $x2 || $y1 >= $y2} continue
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
      }
      incr bump_count
    }
  }
}
puts "floorplan: $bump_count bumps at [format %.1f $bump_pitch] um"

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
global_connect

# Routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $::env(TOP_OUT)/floorplan.odb
write_def $::env(TOP_OUT)/floorplan.def
