# Share of flip-flops behind a clock gate in each level's final netlist
#
#   LIBERTY=... NETLISTS=... TOP=... GATED_MIN_PCT=90 sta -no_splash -exit scripts/check_clock_gating.tcl
#
# Each standard-cell flip-flop's clock pin is traced back to its driver, through buffers
# and inverters and across partition pins. It is gated when the trace reaches the output
# of an integrated clock gate. Reaching a port, an undriven net or any other cell (a clock
# mux, a divider flop) counts as ungated, so a gate ahead of a mux is not credited.
# Spare flip-flops are left out by their connection, not their name: a flip-flop whose clock
# pin is on a net driven by a tie-low cell is a spare, counted apart by level. A spare that a
# fix clocks, from a gated leaf or not, counts as any other flip-flop.

source [file dirname [info script]]/levels.tcl

# The leaf pin or top-level port that drives the net of a pin
proc net_driver {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} { return {} }
  set drivers {}
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ![$other is_hierarchical]} { lappend drivers $other }
  }
  $iterator finish
  if {[llength $drivers] > 1} { error "[get_full_name $net] has [llength $drivers] drivers" }
  return [lindex $drivers 0]
}

# A spare's clock pin: on a net that a tie-low cell drives
proc on_tie_low_net {pin} {
  set driver [net_driver $pin]
  if {$driver eq "" || [$driver is_top_level_port]} { return 0 }
  return [string match TIELO* [get_property [$driver instance] ref_name]]
}

# What the clock of a pin comes from: {gated CELL} or {ungated REASON}, memoized by net
proc clock_source {pin} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set net [$pin net]
    set key [expr {$net eq "NULL" ? "" : [get_full_name $net]}]
    if {$key ne "" && [info exists ::source_of($key)]} { return $::source_of($key) }
    lappend visited $key

    set driver [net_driver $pin]
    if {$driver eq ""} {
      set result [list ungated "undriven net $key"]
      break
    }
    set inst [$driver instance]
    if {[$driver is_top_level_port]} {
      set result [list ungated "port [get_full_name $driver]"]
      break
    }
    set cell [get_property $inst ref_name]
    if {[get_property $inst is_clock_gate]} {
      set result [list gated $cell]
      break
    }
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set inputs [get_pins -of_objects $inst -filter "direction == input"]
      if {[llength $inputs] != 1} { error "[get_full_name $inst] ($cell) has [llength $inputs] inputs" }
      set pin [lindex $inputs 0]
      continue
    }
    set result [list ungated "$cell output [get_full_name $driver]"]
    break
  }
  if {![info exists result]} { error "clock trace from [get_full_name $pin] does not end" }
  foreach key $visited { if {$key ne ""} { set ::source_of($key) $result } }
  return $result
}

run_check gating {
  set limit [require_env GATED_MIN_PCT]
  read_levels

  set flops {}
  set spares {}
  set ungated_by_source {}
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    set inst [$clock_pin instance]
    # Memories are registers to sta; only standard-cell flip-flops count
    if {[cell_flavour [get_property $inst liberty_cell]] eq ""} continue
    # Spares wait on their tie net until a fix takes them into use
    if {[on_tie_low_net $clock_pin]} {
      foreach level [list [level_of $inst] "whole design"] { dict incr spares $level }
      continue
    }
    lassign [clock_source $clock_pin] state detail
    foreach level [list [level_of $inst] "whole design"] {
      dict incr flops $level,all
      if {$state eq "gated"} { dict incr flops $level,gated }
    }
    if {$state ne "gated"} { dict incr ungated_by_source "[level_of $inst]: $detail" }
  }
  if {![dict size $flops]} { error "no flip-flops found" }

  set levels [lsort -unique [lmap key [dict keys $flops] { lindex [split $key ,] 0 }]]
  if {[llength $levels] == 2} { set levels [lsearch -all -inline -not $levels "whole design"] }
  set failed 0
  foreach level $levels {
    set all [dict get $flops $level,all]
    set gated [expr {[dict exists $flops $level,gated] ? [dict get $flops $level,gated] : 0}]
    set share [expr {100.0 * $gated / $all}]
    set verdict [expr {$share >= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s gating %s: %d of %d flip-flops behind a clock gate, %.1f%% (limit %s%%)" \
      $verdict $level $gated $all $share $limit]
  }
  foreach level $levels {
    set count [expr {[dict exists $spares $level] ? [dict get $spares $level] : 0}]
    puts "spares $level: $count flip-flops left out, their clock pin on a tie-low net"
  }
  puts "Ungated flip-flops by clock source:"
  foreach {source count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_by_source] {
    puts [format "  %6d  %s" $count $source]
  }
  if {$failed} { exit 1 }
}
