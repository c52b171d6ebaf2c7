# Leakage of each level's standard cells by threshold voltage, at the corner of the Liberty given
#
#   LIBERTY=... NETLISTS=... TOP=... LEAKAGE_OUT=report sta -no_splash -exit scripts/leakage_by_vt.tcl
#
# Leakage depends on the cells alone, so no activity or parasitics are read. Hold and
# repair buffers count with the cells they are. A partition's cells count once per
# placement in the whole design.

source [file dirname [info script]]/levels.tcl

proc value_or {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

run_check leakage {
  set out_path [require_env LEAKAGE_OUT]
  read_levels
  create_clock -name leakage_reference -period 1

  set scene [sta::cmd_scene]
  set cells {}
  set leakage {}
  foreach inst [sta::network_leaf_instances] {
    set flavour [cell_flavour [get_property $inst liberty_cell]]
    if {$flavour eq ""} continue
    set watts [lindex [sta::instance_power $inst $scene] 2]
    if {![string is double -strict $watts]} { error "[get_full_name $inst]: no leakage figure" }
    foreach level [list [level_of $inst] "whole design"] {
      dict incr cells $level,$flavour
      dict set leakage $level,$flavour [expr {[value_or $leakage $level,$flavour 0.0] + $watts}]
    }
  }
  if {![dict size $cells]} { error "no standard cells found" }

  set levels [lsort -unique [lmap key [dict keys $cells] { lindex [split $key ,] 0 }]]
  set out [open $out_path w]
  puts $out [format "%-16s %-6s %8s %12s %8s" level vt cells leakage_mw share]
  foreach level $levels {
    set total 0.0
    foreach flavour {RVT LVT SLVT} { set total [expr {$total + [value_or $leakage $level,$flavour 0.0]}] }
    foreach flavour {RVT LVT SLVT} {
      set watts [value_or $leakage $level,$flavour 0.0]
      puts $out [format "%-16s %-6s %8d %12.4f %7.1f%%" [string map {" " _} $level] $flavour \
        [value_or $cells $level,$flavour 0] [expr {$watts * 1e3}] [expr {$total > 0 ? 100.0 * $watts / $total : 0.0}]]
    }
    puts $out [format "%-16s %-6s %8s %12.4f" [string map {" " _} $level] all "" [expr {$total * 1e3}]]
  }
  close $out
  puts [string trimright [read [set file [open $out_path]]][close $file]]
}
