# Flat timing of the top with every partition copy's final netlist and parasitics,
# at one corner in one mode
#
#   LIBERTY=... NETLISTS="top.v channel.v" TOP=sardoal_ldpc SPEFS="top.spef u_chan0=channel.spef ..." \
#   SDC=mode.sdc [EXTRA_SDC=...] SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_CHECKS="setup hold" \
#   FLAT_REPORT=out.rpt sta -no_splash -exit scripts/flat_timing.tcl
#
# Only the top's constraints apply: the partitions' ports are inner pins here. Each check
# fails on a negative worst slack, or when it finds no constrained path.

source [file dirname [info script]]/levels.tcl

run_check flat_timing {
  set corner [require_env FLAT_CORNER]
  set mode [require_env SIGNOFF_MODE]
  set checks [require_env FLAT_CHECKS]
  set report_path [require_env FLAT_REPORT]

  read_levels
  foreach item [require_env SPEFS] {
    if {[regexp {^([^=]+)=(.+)$} $item -> path file]} {
      read_spef -path $path [require_file $file]
    } else {
      read_spef [require_file $item]
    }
  }
  set ::clock_tree_built 1
  foreach sdc [require_env SDC] { read_sdc [require_file $sdc] }
  if {[info exists ::env(EXTRA_SDC)]} {
    foreach sdc $::env(EXTRA_SDC) { read_sdc [require_file $sdc] }
  }
  set_propagated_clock [all_clocks]

  file mkdir [file dirname $report_path]
  set failed 0
  foreach check $checks {
    set kind [dict get {setup max hold min} $check]
    set slack [worst_slack -$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "$check at $corner in $mode: no constrained path (worst slack $slack)"
    }
    set total [total_negative_slack -$kind]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s flat %s %s %s: worst slack %.1f ps, total negative slack %.1f ps" \
      $verdict $check $corner $mode $slack $total]
    report_checks -path_delay $kind -group_path_count 5 -format full_clock_expanded -digits 1 >> $report_path
    report_checks -path_delay $kind -slack_max 0 -group_path_count 1000 -format end -digits 1 >> $report_path
  }
  if {$failed} { exit 1 }
}
