# Floorplan targets of the top, held against its placed DEF
#
#   CHANNEL_LEF=... CHECK_DEF=... openroad -exit -no_init scripts/check_floorplan_top.tcl
#
# Prints PASS or FAIL for each item and exits 1 if any item fails or can't be judged.

set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

if {[catch {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(CHANNEL_LEF)
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL inputs: $message"
  exit 1
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
proc um {value} { expr {$value / $::dbu} }

# Partitions: two rows of four, R0 in the north row and MX in the south row
set partitions {}
for {set channel 0} {$channel < 8} {incr channel} {
  set inst [$block findInst u_chan$channel]
  if {$inst eq "NULL"} {
    verdict partition_u_chan$channel 0 "not in the design"
    continue
  }
  dict set partitions $channel $inst
  set wanted [expr {$channel < 4 ? "R0" : "MX"}]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  verdict orientation_u_chan$channel [expr {$orient eq $wanted && $status in {FIRM LOCKED COVER}}] "$orient, $status (wanted $wanted, fixed)"
}
if {[dict size $partitions] != 8} {
  puts "FAIL partitions: [dict size $partitions] of 8 found"
  exit 1
}

set north_low 1e12
set south_high 0
foreach channel {0 1 2 3} { set north_low [expr {min($north_low, [[[dict get $partitions $channel] getBBox] yMin])}] }
foreach channel {4 5 6 7} { set south_high [expr {max($south_high, [[[dict get $partitions $channel] getBBox] yMax])}] }
verdict rows [expr {$north_low > $south_high}] "north row from [format %.3f [um $north_low]] um, south row to [format %.3f [um $south_high]] um"

# Plain channels between neighbours, at most 12 um
foreach row {{0 1 2 3} {4 5 6 7}} {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[[[dict get $partitions $east] getBBox] xMin] - [[[dict get $partitions $west] getBBox] xMax]}]]
    verdict channel_u_chan${west}_u_chan$east [expr {$gap > 0 && $gap <= 12.0 + 1e-6}] "[format %.3f $gap] um (at most 12)"
  }
}

# Spine and keep-out
# The spine is where the top's rows between the partition rows are
set spine_low 1e12
set spine_high 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $south_high || [[$row getBBox] yMin] >= $north_low} continue
  set spine_low [expr {min($spine_low, [um [[$row getBBox] yMin]])}]
  set spine_high [expr {max($spine_high, [um [[$row getBBox] yMax]])}]
}
verdict spine [expr {$spine_high > $spine_low && $spine_low >= [um $south_high] && $spine_high <= [um $north_low]}] \
  "rows from [format %.3f $spine_low] to [format %.3f $spine_high] um, between the partition rows"
set spine_centre [expr {($spine_low + $spine_high) / 2}]
set keepouts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([um [$box getDX]] - 40.0) < 0.5 && abs([um [$box getDY]] - 40.0) < 0.5} { lappend keepouts $box }
}
verdict keepout_count [expr {[llength $keepouts] == 1}] "[llength $keepouts] placement blockage(s) of 40 x 40 um"
if {[llength $keepouts] == 1} {
  set keepout [lindex $keepouts 0]
  set centre_x [um [expr {([$keepout xMin] + [$keepout xMax]) / 2.0}]]
  set centre_y [um [expr {([$keepout yMin] + [$keepout yMax]) / 2.0}]]
  verdict keepout_place [expr {abs($centre_x - $die_width / 2 - 60.0) < 1.0 && abs($centre_y - $spine_centre) < 1.0}] \
    "centre ([format %.2f $centre_x], [format %.2f $centre_y]) um, wanted ([format %.2f [expr {$die_width / 2 + 60}]], [format %.2f $spine_centre])"

  set inside {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      lappend inside [$inst getName]
    }
  }
  verdict keepout_cells [expr {![llength $inside]}] "[llength $inside] cell(s) inside[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"

  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} continue
      if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin] && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
        set covered 1
      }
    }
    verdict keepout_route_$layer $covered "routing blockage over the keep-out"
  }
}

# Utilization of the top's own rows, for information: the top's standard cells over the area of
# its rows (spine and edge strips), with and without the spares. Spares are told by their
# connection (flow/common/spares.tcl): flops and clock gates with their clock pin, gates with
# every input, on a tie-low net, and the tie cells whose every load is a spare.
source [file join [file dirname [info script]] .. flow common spares.tcl]
proc spare_cluster_cell {inst} {
  if {[is_spare $inst]} { return 1 }
  if {![string match TIE* [[$inst getMaster] getName]]} { return 0 }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {$load eq $iterm} continue
      incr loads
      if {![is_spare [$load getInst]]} { return 0 }
    }
  }
  return [expr {$loads > 0}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[spare_cluster_cell $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
if {$row_area > 0} {
  puts [format "utilization of the top's rows: %.2f%% with spares, %.2f%% without (%.0f um2 of rows; %d spare cells, ties included, %.1f um2)" \
    [expr {100.0 * $cell_area / $row_area}] [expr {100.0 * ($cell_area - $spare_area) / $row_area}] $row_area $spare_cells $spare_area]
}

# Ports on their edges
proc port_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set wanted ""
  if {[regexp {^sns([0-7])_} $name -> channel]} {
    set wanted [expr {$channel < 4 ? "north" : "south"}]
  } elseif {[regexp {^(host_|axi_|rty_|clk$|rst_n$|rst_axi_n$)} $name]} {
    set wanted west
  } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|scan_)} $name]} {
    set wanted east
  }
  if {$wanted eq ""} {
    lappend misplaced "$name (no rule)"
    continue
  }
  incr checked
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set side [port_side $bterm]
  set box [$bterm getBBox]
  set ok [expr {$side eq $wanted}]
  if {$ok && $wanted in {west east}} {
    set ok [expr {[um [$box yMin]] >= $spine_low && [um [$box yMax]] <= $spine_high}]
  }
  if {$ok && $wanted in {north south}} {
    set partition [[dict get $partitions $channel] getBBox]
    set ok [expr {[$box xMin] >= [$partition xMin] && [$box xMax] <= [$partition xMax]}]
  }
  if {!$ok} { lappend misplaced "$name ($side)" }
}
verdict pin_sides [expr {![llength $misplaced] && $checked > 0}] \
  "$checked ports, [llength $misplaced] off their edge or span[expr {[llength $misplaced] ? ", first [lrange $misplaced 0 4]" : ""}]"

# Bumps: VDD and VSS alternating at 50 um
set centres {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend centres [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] $net_name]
  }
}
# Pins under one pad merge into one bump
set merged {}
foreach centre $centres {
  lassign $centre x y net
  set found -1
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] bx by bnet
    if {$bnet eq $net && abs($bx - $x) < 16.0 && abs($by - $y) < 16.0} { set found $i; break }
  }
  if {$found < 0} { lappend merged [list $x $y $net] }
}
set pitch_bad 0
set alternate_bad 0
foreach bump $merged {
  lassign $bump x y net
  set nearest 1e12
  set nearest_net ""
  foreach other $merged {
    if {$other eq $bump} continue
    lassign $other ox oy onet
    set distance [expr {hypot($ox - $x, $oy - $y)}]
    if {$distance < $nearest} { set nearest $distance; set nearest_net $onet }
  }
  if {abs($nearest - 50.0) > 8.0} { incr pitch_bad }
  if {$nearest_net eq $net} { incr alternate_bad }
}
verdict bump_pitch [expr {[llength $merged] >= 4 && !$pitch_bad}] "[llength $merged] bumps, [format %d $pitch_bad] without a neighbour at 50 um"
verdict bump_alternation [expr {[llength $merged] >= 4 && !$alternate_bad}] "$alternate_bad bump(s) whose nearest neighbour is on the same net"

# Routing layers: the flow's settings stop at M7, and no signal pin or wire lies above it
source [file join [file dirname [info script]] .. flow top settings.tcl]
set top_level [[$tech findLayer M7] getRoutingLevel]
set over {}
foreach setting [list $signal_layers $clock_layers $top_routing_layer] {
  set highest [lindex [split $setting -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} { lappend over "setting $setting" }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend over "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend over "[$net getName] on [$layer getName]" }
    }
  }
}
verdict routing_layers [expr {![llength $over]}] "signal routing up to M7; [llength $over] over[expr {[llength $over] ? ": [lrange $over 0 5]" : ""}]"

if {$failures} {
  puts "check_floorplan_top: $failures item(s) failed"
  exit 1
}
puts "check_floorplan_top: all items passed"
