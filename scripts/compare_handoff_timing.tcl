# Worst slacks under the project's SDC against those under the hand-off SDC of one level and mode
#
#   tclsh scripts/compare_handoff_timing.tcl NAME PROJECT.rpt HANDOFF.rpt [LIMIT_PS]

lassign $argv name project handoff limit
if {$limit eq ""} { set limit 0.1 }

proc slacks {path} {
  if {![file isfile $path]} { error "$path is missing" }
  set handle [open $path r]
  set text [read $handle]
  close $handle
  if {![regexp {^setup_ps (-?[0-9.]+) hold_ps (-?[0-9.]+) } $text -> setup hold]} {
    error "$path has no slack line"
  }
  return [list $setup $hold]
}

if {[catch {
  lassign [slacks $project] project_setup project_hold
  lassign [slacks $handoff] handoff_setup handoff_hold
} message]} {
  puts "FAIL handoff sdc $name: $message"
  exit 1
}

set failed 0
foreach check {setup hold} {
  set own [set project_$check]
  set written [set handoff_$check]
  set verdict [expr {abs($own - $written) <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failed }
  puts [format "%s handoff sdc %s %s: %.3f ps with the project's SDC, %.3f ps with the hand-off SDC" \
    $verdict $name $check $own $written]
}
exit [expr {$failed > 0}]
