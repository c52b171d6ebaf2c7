# Channel partition: scan flops, test enables and four chains stitched by location
source flow/channel/settings.tcl

foreach lib $liberty_files { read_liberty $lib }
set_dont_use $dont_use_cells
read_db $build/floorplan.odb
read_sdc $sdc_func
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "no net on the scan_en port" }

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

# Swap plain flops for their scan twins. The twin has the same QN output, so the
# stored polarity stays; the asynchronously reset synchronizer flops have no twin.
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp $scan_flop_pattern [$master getName] -> drive vt]} continue
  set twin [$db findMaster [format $scan_flop_twin $drive $vt]]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} { dict set nets $pin [net_of $inst $pin] }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  $inst rename "${name}__plain"
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  lappend scan_flops $flop
}
puts "Scan: [llength $scan_flops] flops swapped"

# Every clock gate's test enable is scan_en, so that shift reaches gated registers
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net ne $scan_en} {
    $se disconnect
    $se connect $scan_en
    drop_if_unread $net
  }
  incr gates
}
puts "Scan: $gates clock gates on scan_en"

# A first placement gives the flops their places for stitching
global_placement -density $place_density

# Chains: flops ranked in vertical bands, each band a chain that runs north on its
# west half and back south on its east half, so that it starts and ends near the
# scan pins on the south edge.
proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} { return [expr {([$box xMin] + [$box xMax]) / 2}] }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set by_x [lsort -integer -index 0 [lmap flop $scan_flops { list [centre $flop x] $flop }]]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
  set half [expr {[llength $band] / 2}]
  set up [lsort -integer -index 0 [lmap flop [lrange $band 0 [expr {$half - 1}]] { list [centre $flop y] $flop }]]
  set down [lsort -integer -decreasing -index 0 [lmap flop [lrange $band $half end] { list [centre $flop y] $flop }]]
  set order [concat [lmap item $up { lindex $item 1 }] [lmap item $down { lindex $item 1 }]]
  if {[regexp $sync_first_stage_pattern [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  lappend chains $order
}

# Stitch: scan_in[i] to the first flop, each QN to the next SI, the last QN
# through a buffer to scan_out[i], whose tie to 0 in the RTL is taken away.
set buffer_master [$db findMaster $scan_out_buffer]
set report [open $build/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set in_net [$block findNet "scan_in\[$chain\]"]
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { error "scan port nets of chain $chain missing" }
  set previous $in_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [net_of $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]__scan_qn"]
      [$flop findITerm QN] connect $previous
    }
  }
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
  puts $report "chain $chain length [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report

# Lengths within the tolerance of each other
set lengths [lmap order $chains { llength $order }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_length_tolerance)} { error "scan chain lengths $lengths differ by over the tolerance" }
puts "Scan: chains of $lengths flops"

write_db $build/scan.odb
write_def $build/scan.def
