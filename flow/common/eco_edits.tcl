# Edit list of a metal-only ECO, applied to the loaded block

set eco_changed [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_changed [$net getName] 1 }
}

# Instance names may hold '/', so the pin is what follows the last one
proc eco_iterm {reference} {
  set slash [string last / $reference]
  if {$slash < 1} { error "eco: $reference is not INSTANCE/PIN" }
  set inst [[ord::get_db_block] findInst [string range $reference 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance in $reference" }
  set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco: no pin $reference" }
  return $iterm
}

proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# Moves a pin to a net (NULL leaves it open); a net left without pins is removed.
# Spares and their tie nets are dont_touch, which the database enforces on every
# connection, so the flag is lifted for the edit and set again after it.
proc eco_move {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} return
  set inst [$iterm getInst]
  set kept {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      set kept [lsearch -all -inline -not -exact $kept $old]
      odb::dbNet_destroy $old
    }
  }
  if {$net ne "NULL"} {
    $iterm connect $net
    eco_touch $net
  }
  foreach object $kept { $object setDoNotTouch 1 }
}

proc eco_tie {iterm} {
  set name [[$iterm getInst] getName]
  if {![regexp {^spare_(c[0-9]+)_} $name -> cluster]} { error "eco: $name is no spare, so it has no tie net" }
  set tie [[ord::get_db_block] findNet spare_${cluster}_tie_lo]
  if {$tie eq "NULL"} { error "eco: cluster $cluster has no tie net" }
  eco_move $iterm $tie
}

# The scan-path load on a net: an SI pin, or the input of a buffer (hold buffers, the
# scan_out buffer) from which the path reaches an SI pin or a port
proc eco_scan_load {net depth} {
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} continue
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getBTerms]] || [eco_scan_load [$output getNet] [expr {$depth + 1}]] ne ""} {
      return $iterm
    }
  }
  return ""
}

proc eco_stitch {flop_name after_name} {
  set flop [eco_inst $flop_name]
  set after [eco_inst $after_name]
  set chain_net [[$after findITerm QN] getNet]
  if {$chain_net eq "NULL"} { error "eco: $after_name drives no net" }
  set next [eco_scan_load $chain_net 0]
  if {$next eq ""} { error "eco: no scan path found behind $after_name" }
  set enable [[$after findITerm SE] getNet]
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [eco_net ${flop_name}__scan_qn]
    [$flop findITerm QN] connect $output
  }
  eco_move [$flop findITerm SI] $chain_net
  eco_move $next $output
  eco_move [$flop findITerm SE] $enable
}

# Applies every edit of a file and returns the names of the nets to route again
proc eco_apply {path} {
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    set arguments [lrange $words 1 end]
    switch -- [lindex $words 0]/[llength $arguments] {
      connect/2 { eco_move [eco_iterm [lindex $arguments 0]] [eco_net [lindex $arguments 1]] }
      disconnect/1 { eco_move [eco_iterm [lindex $arguments 0]] NULL }
      tie/1 { eco_tie [eco_iterm [lindex $arguments 0]] }
      stitch/2 { eco_stitch {*}$arguments }
      reroute/1 {
        set net [[ord::get_db_block] findNet [lindex $arguments 0]]
        if {$net eq "NULL"} { error "eco: no net [lindex $arguments 0]" }
        eco_touch $net
      }
      default { error "eco: $path line $number not understood: $line" }
    }
    puts "eco: $line"
  }
  close $file
  return [dict keys $::eco_changed]
}
