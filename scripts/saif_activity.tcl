# Net activity from a SAIF file, set on the leaf pins of each net in sta
#
# The simulator writes one entry per net of a netlist module (and per cell pin that no
# named net carries), so each entry is set on every leaf pin of its net rather than read
# with read_saif, which looks for pin entries below each cell instance.

# Parse a SAIF file into {duration_s DURATION entries {PATH {T1_FRACTION TOGGLES} ...}},
# keeping entries at and below scope (instance names joined by '/')
proc read_saif_entries {path scope} {
  set handle [open [require_file $path] r]
  set stack {}
  set duration 0
  set timescale 0
  set entries [dict create]
  set line_number 0
  set closed 0
  set scope_found 0
  while {[gets $handle line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {$closed} { error "$path:$line_number: text after the end of the file" }
    if {[regexp {^\(SAIFILE$} $line]} {
      lappend stack file
    } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|PROGRAM_VERSION|DATE|DIVIDER)\M.*\)$} $line]} {
    } elseif {[regexp {^\(TIMESCALE\s+(1|10|100)\s*(fs|ps|ns|us)\)$} $line -> multiplier unit]} {
      set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend stack [list instance [string map {\\ {}} $name]]
    } elseif {$line eq "(NET" || $line eq "(PORT"} {
      lappend stack net
    } elseif {[regexp {^\((\S+)\s+\(T0\s+(\d+)\)\s+\(T1\s+(\d+)\)(?:\s+\(TZ\s+\d+\))?\s+\(TX\s+(\d+)\)(?:\s+\(TB\s+\d+\))?\s+\(TC\s+(\d+)\)(?:\s+\(IG\s+\d+\))?\)$} \
                $line -> name t0 t1 tx toggles]} {
      if {[lindex $stack end] ne "net"} { error "$path:$line_number: activity outside a NET group" }
      set names {}
      foreach level $stack {
        if {[lindex $level 0] eq "instance"} { lappend names [lindex $level 1] }
      }
      set here [join $names /]
      if {$here eq $scope || [string match $scope/* $here]} {
        set scope_found 1
        set inner [string range $here [string length $scope] end]
        set inner [string trimleft $inner /]
        set full [string map {\\ {}} $name]
        if {$inner ne ""} { set full $inner/$full }
        if {$duration == 0} { error "$path:$line_number: activity before a DURATION" }
        dict set entries $full [list [expr {double($t1) / $duration}] $toggles]
      }
    } elseif {$line eq ")"} {
      if {![llength $stack]} { error "$path:$line_number: unbalanced ')'" }
      set stack [lrange $stack 0 end-1]
      if {![llength $stack]} { set closed 1 }
    } else {
      error "$path:$line_number: cannot parse '[string range $line 0 79]'"
    }
  }
  close $handle
  if {!$closed} { error "$path: ends inside a group (truncated?)" }
  if {$duration <= 0 || $timescale == 0} { error "$path: no DURATION or TIMESCALE" }
  if {!$scope_found} { error "$path: no activity under scope $scope" }
  return [dict create duration_s [expr {$duration * $timescale}] entries $entries]
}

# Map from a net's or pin's name without escapes to its sta object, and the leaf pins
# that activity must reach
proc name_map {} {
  set map [dict create]
  foreach net [get_nets -hierarchical *] {
    set key [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $map $key]} { error "two nets read as $key" }
    dict set map $key [list net $net]
  }
  set ::signal_pins {}
  set ::macro_instances [dict create]
  foreach inst [sta::network_leaf_instances] {
    if {[cell_flavour [get_property $inst liberty_cell]] eq ""} {
      dict set ::macro_instances [string map {\\ {}} [get_full_name $inst]] 1
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_hierarchical]} continue
      if {[get_property $pin direction] ni {input output bidirect}} continue
      lappend ::signal_pins $pin
      set key [string map {\\ {}} [get_full_name $pin]]
      if {![dict exists $map $key]} { dict set map $key [list pin $pin] }
    }
  }
  return $map
}

# Set the activity of one SAIF file on the pins; returns
# {annotated_pins signal_pins unmatched_entries duration_s}
proc apply_saif {path scope map} {
  set saif [read_saif_entries $path $scope]
  set seconds [dict get $saif duration_s]
  set unmatched {}
  set model_state 0
  array unset ::saif_annotated
  dict for {name value} [dict get $saif entries] {
    lassign $value duty toggles
    if {![dict exists $map $name]} {
      # A memory's behavioural model keeps variables of its own below the macro's pins,
      # which the netlist does not have. Anything else that matches nothing fails.
      if {[dict exists $::macro_instances [file dirname $name]]} {
        incr model_state
        continue
      }
      lappend unmatched $name
      continue
    }
    lassign [dict get $map $name] kind object
    if {$kind eq "net"} {
      set pins [get_pins -quiet -of_objects $object]
    } else {
      set pins [list $object]
    }
    # Transitions per second, as set_power_activity -density leaves them for sta
    set density [expr {$toggles / $seconds}]
    foreach pin $pins {
      if {[$pin is_hierarchical]} continue
      sta::set_power_pin_activity $pin $density $duty
      set ::saif_annotated($pin) 1
    }
  }

  set annotated 0
  foreach pin $::signal_pins {
    if {[info exists ::saif_annotated($pin)]} { incr annotated }
  }
  if {$model_state} {
    puts "note: $path: $model_state entries inside the memories' models left out"
  }
  return [list $annotated [llength $::signal_pins] $unmatched $seconds]
}
