# Libraries and views shared by the top's stages

source [file dirname [info script]]/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]
set_thread_count $threads

proc read_design_views {} {
  global platform nldm corner
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(CHANNEL_LEF)

  foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  # The partition's timing view, once there is one for this corner
  set view [string map [list CORNER $corner] [expr {[info exists ::env(CHANNEL_LIB)] ? $::env(CHANNEL_LIB) : ""}]]
  if {$view ne "" && [file exists $view]} {
    read_liberty $view
  } else {
    puts "setup: no timing view of the partition at $corner; paths through it are not timed"
  }
}
