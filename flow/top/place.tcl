# Sardoal-LDPC top placement: unit regions in the spine, global placement, timing at SS

source [file dirname [info script]]/setup.tcl
read_design_views
read_db $::env(TOP_OUT)/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
  return [$iterm getNet]
}

# Cells and nets that drive nothing once a tie or test pin has moved
proc drop_if_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  odb::dbNet_destroy $net
  foreach inst $drivers { drop_if_idle $inst }
}
proc drop_if_idle {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    if {[$iterm isInputSignal]} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs { drop_if_unread $net }
}

# Scan flops
# Plain flops become their scan twins, which have the same QN, so the stored polarity
# stays. The asynchronously reset flops (reset synchronizers, TAP, divider) have no twin
# and stay off the chains.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no net on the scan_en port" }
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} continue
  set twin [$db findMaster [format $scan_flop_twin $drive $vt]]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [net_of $inst $pin] }
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  lappend scan_flops $flop
}

# Every clock gate's test enable is scan_en, so that shift reaches gated registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne $scan_en} {
    $se disconnect
    $se connect $scan_en
    drop_if_unread $net
  }
}
puts "place: [llength $scan_flops] flops swapped for scan flops"

# Spine geometry, from the rows of the floorplan between the partition rows
set north_low 1e12
set south_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set south_high [expr {max($south_high, [$box yMax])}]
  } else {
    set north_low [expr {min($north_low, [$box yMin])}]
  }
}
set spine_low 1e12
set spine_high 0
set spine_west 1e12
set spine_east 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $south_high || [$box yMin] >= $north_low} continue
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
# The edge strips are blocked while the spine's cells spread, so that none of them lands
# there and draws its wires across a partition; the strips then take the port buffers.
set core [$block getCoreArea]
set south_low 1e12
set north_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set south_low [expr {min($south_low, [[$inst getBBox] yMin])}]
  set north_high [expr {max($north_high, [[$inst getBBox] yMax])}]
}
set strip_blockages [list \
  [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $south_low] \
  [odb::dbBlockage_create $block [$core xMin] $north_high [$core xMax] [$core yMax]]]
set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density
foreach blockage $strip_blockages { odb::dbBlockage_destroy $blockage }

# Spare clusters, one or more inside each spine unit at the centre of its cells, fixed
# before the repairs and legalization. They stay in the spine's rows, off the keep-out.
source flow/common/spares.tcl
set anchors {}
foreach {pattern clusters async} $spare_units {
  set points [lsort -integer -index 0 [lmap inst [unit_cells "^${pattern}\[./\]"] { $inst getLocation }]]
  if {![llength $points]} { error "no cells in spine unit $pattern" }
  for {set part 0} {$part < $clusters} {incr part} {
    set share [lrange $points [expr {$part * [llength $points] / $clusters}] [expr {($part + 1) * [llength $points] / $clusters - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 0 }]] / double([llength $share]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $share { lindex $point 1 }]] / double([llength $share]))}]
    set index [llength $anchors]
    lappend anchors [list [format c%02d $index] $x $y [expr {$index % 4 == 3}] $async]
  }
}

# More clusters where the spine's rows lie farthest from any, until every point of them
# is within the fill distance; the spine's east end holds no unit of its own
set blocked [lmap blockage [$block getBlockages] { $blockage getBBox }]
set step [expr {round(2.0 * $dbu)}]
set fill [expr {$spare_fill_distance * $dbu}]
while {1} {
  set worst 0
  for {set x $spine_west} {$x <= $spine_east} {incr x $step} {
    for {set y $spine_low} {$y <= $spine_high} {incr y $step} {
      set inside 0
      foreach box $blocked {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
      }
      if {$inside} continue
      set nearest 1e30
      foreach anchor $anchors {
        set nearest [expr {min($nearest, hypot($x - [lindex $anchor 1], $y - [lindex $anchor 2]))}]
      }
      if {$nearest > $worst} {
        set worst $nearest
        set far [list $x $y]
      }
    }
  }
  if {$worst <= $fill} break
  set index [llength $anchors]
  lappend anchors [list [format c%02d $index] {*}$far [expr {$index % 4 == 3}] 0]
}

set halo [expr {round($spare_halo * $dbu)}]
spare_clusters $anchors [list $spine_west $spine_low $spine_east $spine_high] $halo $::env(TOP_OUT)/spares.rpt
estimate_parasitics -placement

# Every switching port meets a buffer of its own first. The sense ports' buffers go to the
# strips between the die edge and the partitions.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# In the faster grade, each port buffer that lands in a unit's region joins that region.
# Otherwise legalization puts it outside, and the buffers of the west ports then queue up
# east of the register block, or in the edge strips, far from their pins.
if {$grade ne ""} {
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_buffer} continue
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  puts "place: $joined port buffers joined the region they stand in"
}

# Scan chains
# Top chain t continues the partition chains that end on scan_out[1] (t even) or scan_out[3]
# (t odd) of partition t/2, takes a band of the top's flops ranked west to east, and ends
# on scan_out[t] through a buffer, whose tie to 0 in the RTL is taken away. The bands go
# to the partitions' columns in order, so that each chain starts near its partition.
proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set by_x [lsort -integer -index 0 [lmap flop $scan_flops { list [centre $flop x] $flop }]]
set count [llength $by_x]
set chain_order {}
foreach column {0 1 2 3} {
  foreach partition [list $column [expr {$column + 4}]] {
    lappend chain_order [expr {2 * $partition}] [expr {2 * $partition + 1}]
  }
}
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $::env(TOP_OUT)/scan_chains.rpt w]
set shares {}
for {set band 0} {$band < $scan_chains} {incr band} {
  set chain [lindex $chain_order $band]
  set first [expr {$band * $count / $scan_chains}]
  set last [expr {($band + 1) * $count / $scan_chains - 1}]
  set order [lmap item [lsort -integer -index 0 [lmap item [lrange $by_x $first $last] {
    list [expr {[centre [lindex $item 1] y] / 2000 * 1000000 + [lindex $item 0]}] [lindex $item 1]
  }]] { lindex $item 1 }]
  if {[regexp $sync_first_stage_pattern [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set partition [$block findInst u_chan[expr {$chain / 2}]]
  set tail [$partition findITerm "scan_out\[[expr {$chain % 2 ? 3 : 1}]\]"]
  set previous [$tail getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$partition getName]__scan_tail_$chain"]
    $tail connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      drop_if_idle $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  lappend shares [llength $order]
  puts $report "chain $chain partition [$partition getName] top flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
puts "place: scan chains with [join $shares {, }] top flops"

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
