# Writes a copy of the placed top that breaks the floorplan rules, for check_floorplan_top's failing case
#
#   CHANNEL_LEF=... CHECK_DEF=placed.def BAD_DEF=bad.def openroad -exit -no_init scripts/floorplan_top_bad.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(CHANNEL_LEF)
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A south partition turned R0, and an east partition pushed out to a 16 um channel
set turned [$block findInst u_chan5]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
set east [$block findInst u_chan3]
$east setPlacementStatus PLACED
lassign [$east getLocation] x y
$east setLocation [expr {$x + 4000}] $y
$east setPlacementStatus FIRM

# A cell in the keep-out, and the keep-out's M4 blockage gone
set keepout ""
foreach blockage [$block getBlockages] { set keepout [$blockage getBBox] }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$keepout xMin] + 5000}] [expr {[$keepout yMin] + 5000}]
    break
  }
}
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M4"} { odb::dbObstruction_destroy $obstruction }
}

# A host port on the east edge, and a signal pin on M9
set die [$block getDieArea]
set host [$block findBTerm host_valid]
foreach bpin [$host getBPins] { odb::dbBPin_destroy $bpin }
set bpin [odb::dbBPin_create $host]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin [$tech findLayer M4] [expr {[$die xMax] - 100}] $y [$die xMax] [expr {$y + 24}]
$bpin setPlacementStatus PLACED
set high [odb::dbBPin_create [$block findBTerm host_last]]
odb::dbBox_create $high [$tech findLayer M9] 0 [expr {$y + 2000}] 800 [expr {$y + 2800}]
$high setPlacementStatus PLACED

# One VSS bump moved 20 um off its grid
set vss [$block findBTerm VSS]
set moved 0
foreach bpin [$vss getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  odb::dbBPin_destroy $bpin
  set new [odb::dbBPin_create $vss]
  lassign $corners x1 y1 x2 y2
  odb::dbBox_create $new $layer $x1 [expr {$y1 + 20000}] $x2 [expr {$y2 + 20000}]
  $new setPlacementStatus FIRM
  break
}

write_def $::env(BAD_DEF)
