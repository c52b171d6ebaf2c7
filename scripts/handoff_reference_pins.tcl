# Reference pins of the hand-off SDC's port budgets at SS against those at FF
#
#   tclsh scripts/handoff_reference_pins.tcl OUT.txt CASE SS.write.log FF.write.log [CASE SS FF ...]
#
# The logs are those of scripts/write_handoff_sdc.tcl. OUT gets one line a budget:
# CASE BUDGET CLOCK SS_PIN FF_PIN same|differ.

proc budgets {path} {
  if {![file isfile $path]} { error "$path is missing" }
  set handle [open $path r]
  set lines [split [read $handle] \n]
  close $handle
  set found [dict create]
  foreach line $lines {
    if {![string match "budget *" $line]} continue
    if {![regexp {^budget (\S+) \((\S+)\): -clock (\S+)(?: -reference_pin \[get_pins \{(.+)\}\])?$} \
          $line -> name clock - pin]} {
      error "$path: cannot parse '[string range $line 0 79]'"
    }
    if {$pin eq ""} { set pin none }
    dict set found $name [list $clock $pin]
  }
  if {![dict size $found]} { error "$path has no budget line" }
  return $found
}

set arguments [lassign $argv out]
if {$out eq "" || [llength $arguments] == 0 || [llength $arguments] % 3} {
  puts "FAIL reference pins: usage: handoff_reference_pins.tcl OUT CASE SS.log FF.log ..."
  exit 1
}

set rows {}
set differ 0
foreach {case slow fast} $arguments {
  if {[catch {
    set at_slow [budgets $slow]
    set at_fast [budgets $fast]
    if {[lsort [dict keys $at_slow]] ne [lsort [dict keys $at_fast]]} {
      error "budgets [dict keys $at_slow] at SS, [dict keys $at_fast] at FF"
    }
  } message]} {
    puts "FAIL reference pins $case: $message"
    exit 1
  }
  dict for {name value} $at_slow {
    lassign $value clock slow_pin
    set fast_pin [lindex [dict get $at_fast $name] 1]
    if {$slow_pin eq $fast_pin} {
      lappend rows [list $case $name $clock $slow_pin $fast_pin same]
      puts "reference pins $case $name ($clock): $slow_pin at SS and FF"
    } else {
      incr differ
      lappend rows [list $case $name $clock $slow_pin $fast_pin differ]
      puts "reference pins $case $name ($clock): $slow_pin at SS, $fast_pin at FF"
    }
  }
}

set handle [open $out.tmp w]
foreach row $rows { puts $handle [join $row " "] }
close $handle
file rename -force $out.tmp $out
puts "reference pins: $differ of [llength $rows] budgets count from another register at FF than at SS, see $out"
