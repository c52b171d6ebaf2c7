# Global-route estimate of the spine strips beside the monitor keep-out

source [file dirname [info script]]/setup.tcl
read_design_views
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set guides $::env(TOP_OUT)/route_estimate.guide
# The router writes its congestion report only when there is congestion.
file delete -force $::env(TOP_OUT)/route_estimate_congestion.rpt
global_route -allow_congestion -guide_file $guides \
  -congestion_report_file $::env(TOP_OUT)/route_estimate_congestion.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# Strips: the spine's rows above and below the keep-out, cut across at its centre
set keepout ""
foreach blockage [$block getBlockages] { set keepout [$blockage getBBox] }
set north_low 1e12
set south_high 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getOrient] eq "MX"} {
    set south_high [expr {max($south_high, [[$inst getBBox] yMax])}]
  } else {
    set north_low [expr {min($north_low, [[$inst getBBox] yMin])}]
  }
}
set spine_low 1e12
set spine_high 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $south_high || [[$row getBBox] yMin] >= $north_low} continue
  set spine_low [expr {min($spine_low, [[$row getBBox] yMin])}]
  set spine_high [expr {max($spine_high, [[$row getBBox] yMax])}]
}
set cut_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set strips [list north [$keepout yMax] $spine_high south $spine_low [$keepout yMin]]

# Each net's guides on a horizontal layer that cross the cut within a strip take one track there
set demand [dict create]
set input [open $guides r]
set net ""
while {[gets $input line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $line ni {( )}} { set net [lindex $words 0]; set seen {}; continue }
  if {[llength $words] != 5} continue
  lassign $words x1 y1 x2 y2 layer_name
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} continue
  if {$x1 > $cut_x || $x2 < $cut_x} continue
  foreach {strip low high} $strips {
    if {$y2 <= $low || $y1 >= $high} continue
    set key [list $strip $layer_name]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    dict incr demand $key
  }
}
close $input

set report [open $::env(TOP_OUT)/route_estimate.rpt w]
puts $report "strip layer nets tracks share"
foreach {strip low high} $strips {
  set total_nets 0
  set total_tracks 0
  foreach layer_name {M2 M4 M6} {
    set layer [$tech findLayer $layer_name]
    set tracks 0
    foreach y [[$block findTrackGrid $layer] getGridY] {
      if {$y >= $low && $y <= $high} { incr tracks }
    }
    set nets [expr {[dict exists $demand [list $strip $layer_name]] ? [dict get $demand [list $strip $layer_name]] : 0}]
    incr total_nets $nets
    incr total_tracks $tracks
    puts $report [format "%s %s %d %d %.1f%%" $strip $layer_name $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
  puts $report [format "%s all %d %d %.1f%%" $strip $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
  puts [format "route estimate: %s strip, %.1f um, %d nets across on %d horizontal tracks (%.1f%%)" \
    $strip [expr {($high - $low) / double($dbu)}] $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
}
close $report
