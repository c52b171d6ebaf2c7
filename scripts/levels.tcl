# Reading a level's final netlists into sta, shared by the project's own checks
#
#   LIBERTY   cell and memory Liberty files of one corner
#   NETLISTS  the level's final netlist first, then the partitions' final netlists
#   TOP       the module to link
#
# A missing variable or file, or a cell that no Liberty file or netlist defines, stops the run.

proc require_env {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "$path is missing or empty"
  }
  return $path
}

proc read_levels {} {
  foreach lib [require_env LIBERTY] { read_liberty [require_file $lib] }
  foreach netlist [require_env NETLISTS] { read_verilog [require_file $netlist] }
  if {![link_design [require_env TOP]]} {
    error "link_design [require_env TOP] failed"
  }
  set unknown {}
  foreach inst [sta::network_leaf_instances] {
    if {[get_property $inst liberty_cell] eq ""} { lappend unknown [get_full_name $inst] }
  }
  if {[llength $unknown]} {
    error "[llength $unknown] instances have no Liberty cell: [lrange $unknown 0 9]"
  }
}

# The level that an instance belongs to: the module of its outermost hierarchical
# parent (a partition), or the linked top
proc level_of {inst} {
  set path [get_full_name $inst]
  set slash [string first / $path]
  if {$slash < 0} { return [require_env TOP] }
  set outer [get_cells [string range $path 0 $slash-1]]
  return [get_property $outer ref_name]
}

# Threshold-voltage flavour of a standard cell, from its Liberty library and its name,
# which must agree; {} for a memory or other block
proc cell_flavour {libcell} {
  set library [lindex [split [get_full_name $libcell] /] 0]
  set name [get_name $libcell]
  if {![string match asap7sc7p5t_* $library]} { return {} }
  if {![regexp {_(RVT|LVT|SLVT)_} $library -> from_library]} {
    error "$name: library $library names no flavour"
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    error "$name: cell name carries no flavour"
  }
  set from_name [dict get {R RVT L LVT SL SLVT} $suffix]
  if {$from_name ne $from_library} {
    error "$name comes from $library"
  }
  return $from_name
}

# Run a check body and turn any Tcl error into a failed check
proc run_check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $name: $message"
    exit 1
  }
}
