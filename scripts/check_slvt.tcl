# SLVT share of the standard cells in each level's final netlist
#
#   LIBERTY=... NETLISTS=... TOP=... SLVT_LIMIT_PCT=32 sta -no_splash -exit scripts/check_slvt.tcl
#
# Every leaf instance with a standard-cell Liberty cell counts (fill, decap and tap cells
# are not in the final netlist); memories and partitions do not. A partition's cells
# count once per placement in the whole design.

source [file dirname [info script]]/levels.tcl

run_check slvt {
  set limit [require_env SLVT_LIMIT_PCT]
  read_levels

  set counts {}
  foreach inst [sta::network_leaf_instances] {
    set flavour [cell_flavour [get_property $inst liberty_cell]]
    if {$flavour eq ""} continue
    foreach level [list [level_of $inst] "whole design"] {
      set key $level,$flavour
      dict incr counts $key
    }
  }
  if {![dict size $counts]} { error "no standard cells found" }

  set levels [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
  if {[llength $levels] == 2} { set levels [lsearch -all -inline -not $levels "whole design"] }
  set failed 0
  foreach level $levels {
    set flavours {}
    foreach flavour {RVT LVT SLVT} {
      dict set flavours $flavour [expr {[dict exists $counts $level,$flavour] ? [dict get $counts $level,$flavour] : 0}]
    }
    set total [tcl::mathop::+ {*}[dict values $flavours]]
    set split {}
    dict for {flavour count} $flavours {
      lappend split [format "%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
    }
    set slvt [dict get $flavours SLVT]
    set share [expr {100.0 * $slvt / $total}]
    set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s slvt %s: %d cells, %s; SLVT share %.1f%% (limit %s%%)" \
      $verdict $level $total [join $split ", "] $share $limit]
  }
  if {$failed} { exit 1 }
}
