# Worst setup and hold slack of a routed level under one SDC, at one corner
#
#   LEFS=... LIBERTY=... LAYOUT_DEF=final.def SPEF=SS.spef SDC=x.sdc SIGNOFF_MODE=func \
#   TIMING_REPORT=out.rpt openroad -exit -no_init -threads 1 scripts/handoff_timing.tcl

source [file dirname [info script]]/levels.tcl

run_check handoff_timing {
  set report [require_env TIMING_REPORT]
  require_env SIGNOFF_MODE
  file delete -force $report $report.paths

  foreach lef [require_env LEFS] { read_lef [require_file $lef] }
  foreach lib [require_env LIBERTY] { read_liberty [require_file $lib] }
  read_def [require_file [require_env LAYOUT_DEF]]
  read_spef [require_file [require_env SPEF]]
  set ::clock_tree_built 1
  read_sdc [require_file [require_env SDC]]
  set_propagated_clock [all_clocks]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  foreach slack [list $setup $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      error "no constrained path (worst slack $slack)"
    }
  }

  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle [format "setup_ps %.3f hold_ps %.3f sdc %s" $setup $hold [require_env SDC]]
  close $handle
  report_checks -path_delay max -format full_clock_expanded -digits 3 >> $report.paths
  report_checks -path_delay min -format full_clock_expanded -digits 3 >> $report.paths
  puts [format "timing %s: worst setup slack %.3f ps, worst hold slack %.3f ps" [require_env SDC] $setup $hold]
}
