# Floorplan and scan targets of the channel partition, held against a placed DEF
#
#   CHECK_DEF=build/channel/place.def openroad -exit -no_init scripts/check_floorplan.tcl
#
# Targets come from the flow's settings. Each rule prints PASS or FAIL; any FAIL, or a
# rule that cannot be checked, ends the run with an error.

source flow/channel/settings.tcl
foreach lef $lef_files { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set failures 0
proc verdict {rule ok text} {
  if {$ok} { puts "PASS $rule: $text" } else { puts "FAIL $rule: $text"; incr ::failures }
}

# The core is the die less the flow's margin: read back from a DEF, the core would
# shrink to the rows, which stop short of the memory columns.
set die [$block getDieArea]
set margin [expr {round($core_margin * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

# Spares by their connection (flow/common/spares.tcl): flops and clock gates with their clock
# pin, gates with every input, on a tie-low net; with them their clusters' tie cells, whose
# every load is a spare
source flow/common/spares.tcl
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

# Utilization: cells, taps and memories over the core, within 3 points of the target. The rule
# judges every cell, spares included; the figure without the spares is for information.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used [expr {$used + $area}]
  if {[spare_cluster_cell $inst]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  }
}
set utilization [expr {100.0 * $used / $core_area}]
set target [expr {100.0 * $target_utilization}]
verdict utilization [expr {abs($utilization - $target) <= 3.0}] \
  [format "%.1f%% of %.0f um2 (target %.0f%%), spares included" $utilization $core_area $target]
puts [format "utilization without spares: %.2f%% (with them %.2f%%; %d spare cells, ties included, %.1f um2)" \
  [expr {100.0 * ($used - $spare_area) / $core_area}] $utilization $spare_cells $spare_area]

# Pin sides: sense ports on the north edge, all others on the south edge's west part
set wrong_side {}
set spine_end [expr {[$die xMin] + $spine_pin_share * [$die dx]}]
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr pins
  set name [$bterm getName]
  set box [$bterm getBBox]
  set sense [string match $sense_ports $name]
  if {$sense && [$box yMax] != [$die yMax]} { lappend wrong_side $name }
  if {!$sense && ([$box yMin] != [$die yMin] || [$box xMax] > $spine_end)} { lappend wrong_side $name }
}
verdict pin_sides [expr {$pins > 0 && ![llength $wrong_side]}] \
  "$pins pins, [llength $wrong_side] off their edge [lrange $wrong_side 0 7]"

# Memories: columns flush with the west and east core edges, north memory at the north edge
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}(\[./\]u_macro)?\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
proc check_macros {names orientation edge} {
  set bad {}
  set previous ""
  foreach name $names {
    set found [find_macro $name]
    if {[llength $found] != 1} { lappend bad "$name missing"; continue }
    set box [$found getBBox]
    set core $::core
    if {[$found getOrient] ne $orientation} { lappend bad "$name [$found getOrient]" }
    switch $edge {
      west { set flush [expr {[$box xMin] == [$core xMin]}] }
      east { set flush [expr {[$box xMax] == [$core xMax]}] }
      north { set flush [expr {[$box yMax] <= [$core yMax] && [$core yMax] - [$box yMax] < round(0.6 * $::dbu)}] }
    }
    if {!$flush} { lappend bad "$name off the $edge edge" }
    if {$previous ne "" && [$box yMax] > [$previous yMin]} { lappend bad "$name out of order" }
    set previous $box
  }
  return $bad
}
set bad [concat [check_macros $west_column MY west] [check_macros $east_column R0 east] [check_macros [list $north_macro] $north_orientation north]]
set macros 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr macros } }
verdict memories [expr {$macros == 11 && ![llength $bad]}] "$macros macros; [join $bad {, }]"

# Scan chains: traced from scan_in[i] through SI pins (and any buffers) to scan_out[i]
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set outputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]} }]
    set inputs [lmap mterm [$master getMTerms] { expr {[$mterm getIoType] eq "INPUT" ? $mterm : [continue]} }]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![$master isBlock]} {
      set next [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
      if {$next ne "NULL"} { lappend found {*}[loads_through_buffers $next] }
    } else {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] { lappend found [list bterm $bterm] }
  return $found
}
set lengths {}
set chain_faults {}
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} { lappend chain_faults "no scan_in\[$chain\]" }
  set length 0
  set last ""
  while {$net ne "NULL" && $length < 100000} {
    set next_si {}
    set ends {}
    foreach {kind_load} [loads_through_buffers $net] {
      lassign $kind_load kind load
      if {$kind eq "bterm"} { lappend ends [$load getName]; continue }
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI"} { lappend next_si $load }
    }
    if {[llength $next_si] == 1} {
      set last [[lindex $next_si 0] getInst]
      incr length
      set net [[$last findITerm QN] getNet]
    } else {
      if {[llength $next_si] > 1} { lappend chain_faults "chain $chain forks" }
      if {"scan_out\[$chain\]" ni $ends} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
      break
    }
  }
  if {$last ne "" && [regexp $sync_first_stage_pattern [$last getName]]} {
    lappend chain_faults "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
  incr on_chains $length
}
# Spare flops are left out by their connection, not their name: a scan flop whose clock
# pin is on its cluster's tie net is a spare, and every other one must be on a chain
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[is_spare $inst]} { incr spare_flops } else { incr scan_flops }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set even [expr {$shortest > 0 && $longest <= $shortest * (1 + $scan_length_tolerance)}]
verdict scan_chains [expr {$even && $on_chains == $scan_flops && ![llength $chain_faults]}] \
  "lengths $lengths, $on_chains of $scan_flops scan flops on chains, $spare_flops spare flops; [join $chain_faults {, }]"

# Routing layers: the flow stops at the partition's top layer, and pins and supply straps stay at or under it
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
set over {}
foreach setting [list $signal_layers $clock_layers] {
  set highest [lindex [split $setting -] end]
  if {[[$tech findLayer $highest] getRoutingLevel] > $top_level} { lappend over "setting $setting" }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend over "pin [$bterm getName] on [$layer getName]" }
    }
  }
}
set supply_pins_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend over "[$net getName] on [$layer getName]" }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $top_routing_layer} { incr supply_pins_top }
      }
    }
  }
}
verdict routing_layers [expr {![llength $over] && $supply_pins_top > 0}] \
  "top layer $top_routing_layer, $supply_pins_top supply pin shapes on it; [lrange $over 0 5]"

if {$failures} { error "check_floorplan: $failures rules failed" }
puts "check_floorplan: all rules pass"
