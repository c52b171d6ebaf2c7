# Libraries and views shared by the top's stages

source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set_thread_count $threads

proc read_design_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(CHANNEL_LEF)
}

proc read_corner_liberty {corner args} {
  global nldm
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
        asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
      read_liberty {*}$args $nldm/$file
      lappend files $nldm/$file
    }
  }
  # The partition's timing view, once there is one for this corner
  set view [string map [list CORNER $corner] [expr {[info exists ::env(CHANNEL_LIB)] ? $::env(CHANNEL_LIB) : ""}]]
  if {$view ne "" && [file exists $view]} {
    read_liberty {*}$args $view
    lappend files $view
  } else {
    puts "setup: no timing view of the partition at $corner; paths through it are not timed"
  }
  return $files
}

# One corner, for floorplan and placement
proc read_design_views {} {
  global corner
  read_design_lefs
  read_corner_liberty $corner
}

# Slow and fast corners together, from the clock tree on: setup is repaired at SS and
# hold at both.
proc read_design_corners {} {
  global corner_libraries
  read_design_lefs
  define_corners slow fast
  set corner_libraries(slow) [read_corner_liberty SS -corner slow]
  set corner_libraries(fast) [read_corner_liberty FF -corner fast]
}

# Functional constraints as mode func, scan shift as mode shift, each at both corners
proc read_design_modes {} {
  global corner_libraries
  set_mode func
  read_sdc $::env(TOP_SDC)
  read_sdc -mode shift $::env(TOP_SHIFT_SDC)
  foreach scene {slow fast} {
    define_scene shift_$scene -mode shift -liberty $corner_libraries($scene)
  }
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Timing report of a stage in every scene, and its figures for the run records
proc report_stage_timing {stage} {
  set report $::env(TOP_OUT)/${stage}_timing.rpt
  set figures [open $::env(TOP_OUT)/${stage}_figures.rpt w]
  file delete -force $report
  foreach {mode scenes} {func {slow fast} shift {shift_slow shift_fast}} {
    set_mode $mode
    foreach scene $scenes {
      report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
      report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report
      report_checks -scenes $scene -path_delay min_max -slack_max 0 -group_path_count 10000 -format end >> $report
      set setup [worst_slack -max -scene $scene]
      set hold [worst_slack -min -scene $scene]
      puts $figures [format "%s setup_wns_ps %.1f hold_wns_ps %.1f setup_tns_ps %.1f" $scene $setup $hold \
        [total_negative_slack -max -scene $scene]]
      puts [format "%s: %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $stage $scene $setup $hold]
    }
  }
  set_mode func
  report_clock_skew -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  close $figures
}
