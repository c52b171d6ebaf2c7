# Leakage of each level's standard cells by threshold voltage, at the corner of the Liberty given
#
#   LIBERTY=... NETLISTS=... TOP=... LEAKAGE_OUT=report sta -no_splash -exit scripts/leakage_by_vt.tcl
#
# Leakage depends on the cells alone, so no activity or parasitics are read. Hold and
# repair buffers count with the cells they are. A partition's cells count once per
# placement in the whole design. The spares' leakage and share of each level are reported
# apart, spares by their connection: a flop or clock gate whose clock pin, or a gate whose
# every input, is on a net driven by a tie-low cell. Their tie cells count among the spares
# when every pin they drive is a spare's.

source [file dirname [info script]]/levels.tcl

proc value_or {values key default} {
  if {[dict exists $values $key]} { return [dict get $values $key] }
  return $default
}

# The cell that drives the net of a pin, {} for a port or an undriven net
proc driver_cell {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return {} }
  set iterator [$net connected_pin_iterator]
  set cell {}
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ![$other is_hierarchical] && ![$other is_top_level_port]} {
      set cell [get_property [$other instance] ref_name]
    }
  }
  $iterator finish
  return $cell
}

# The connection rule of spares
proc is_spare {inst} {
  set clock [get_pins -quiet -of_objects $inst -filter "name == CLK"]
  if {[llength $clock]} { return [string match TIELO* [driver_cell [lindex $clock 0]]] }
  set inputs [get_pins -quiet -of_objects $inst -filter "direction == input"]
  if {![llength $inputs]} { return 0 }
  foreach pin $inputs {
    if {![string match TIELO* [driver_cell $pin]]} { return 0 }
  }
  return 1
}

# Instances with a pin on a net that a tie-low cell drives, the only ones that can be spares
proc tie_low_loads {} {
  set found {}
  foreach inst [sta::network_leaf_instances] {
    if {![string match TIELO* [get_property $inst ref_name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set net [$pin net]
      if {$net eq "NULL" || $net eq ""} continue
      set iterator [$net connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_driver] || [$other is_hierarchical] || [$other is_top_level_port]} continue
        dict set found [get_full_name [$other instance]] 1
      }
      $iterator finish
    }
  }
  return $found
}

# A tie cell whose every load is a spare's pin
proc is_spare_tie {inst spare_names} {
  if {![string match TIE* [get_property $inst ref_name]]} { return 0 }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    set iterator [$net connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_driver] || [$other is_hierarchical] || [$other is_top_level_port]} continue
      incr loads
      if {![dict exists $spare_names [get_full_name [$other instance]]]} { $iterator finish; return 0 }
    }
    $iterator finish
  }
  return [expr {$loads > 0}]
}

run_check leakage {
  set out_path [require_env LEAKAGE_OUT]
  read_levels
  create_clock -name leakage_reference -period 1

  set scene [sta::cmd_scene]
  set cells {}
  set leakage {}
  set spare_names {}
  set ties {}
  set candidates [tie_low_loads]
  foreach inst [sta::network_leaf_instances] {
    set flavour [cell_flavour [get_property $inst liberty_cell]]
    if {$flavour eq ""} continue
    set watts [lindex [sta::instance_power $inst $scene] 2]
    if {![string is double -strict $watts]} { error "[get_full_name $inst]: no leakage figure" }
    set spare [expr {[dict exists $candidates [get_full_name $inst]] && [is_spare $inst]}]
    if {$spare} { dict set spare_names [get_full_name $inst] 1 }
    if {[string match TIE* [get_property $inst ref_name]]} { lappend ties [list $inst $watts] }
    foreach level [list [level_of $inst] "whole design"] {
      dict incr cells $level,$flavour
      dict set leakage $level,$flavour [expr {[value_or $leakage $level,$flavour 0.0] + $watts}]
      if {$spare} {
        dict incr cells $level,spares
        dict set leakage $level,spares [expr {[value_or $leakage $level,spares 0.0] + $watts}]
      }
    }
  }
  if {![dict size $cells]} { error "no standard cells found" }
  foreach tie $ties {
    lassign $tie inst watts
    if {![is_spare_tie $inst $spare_names]} continue
    foreach level [list [level_of $inst] "whole design"] {
      dict incr cells $level,spares
      dict set leakage $level,spares [expr {[value_or $leakage $level,spares 0.0] + $watts}]
    }
  }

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
    set watts [value_or $leakage $level,spares 0.0]
    puts $out [format "%-16s %-6s %8d %12.4f %7.2f%%" [string map {" " _} $level] spares \
      [value_or $cells $level,spares 0] [expr {$watts * 1e3}] [expr {$total > 0 ? 100.0 * $watts / $total : 0.0}]]
  }
  close $out
  puts [string trimright [read [set file [open $out_path]]][close $file]]
}
