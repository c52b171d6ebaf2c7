# Hold slack at each sense pin of each partition in the top's own timing (the partitions
# as timing views), at SS and FF, and the shift of the whole design's flat reference from
# the top's, for the run record "Sense input hold against the flat reference"; not part of
# the build
#
#   CHANNEL_LEF=... CHANNEL_LIB=.../ldpc_channel_CORNER.lib CHANNEL_CLOCK=.../ldpc_channel_CORNER_clock.txt \
#   TOP_SDC=constraints/sardoal_ldpc.sdc TOP_OUT=/tmp PROBE_DB=build/top/eco.odb \
#   PROBE_SPEF=build/power/top/sardoal_ldpc.spef PROBE_OUT=out.txt [SARDOAL_GRADE=2133] \
#   laypnr -exit scripts/sense_hold_top.tcl
#
# Lines of PROBE_OUT: 'SCENE PIN SLACK' for each pin, and 'shift SCENE PS' for each scene
# (slow is SS, fast is FF).

source flow/top/setup.tcl
read_design_corners
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
set out [open $::env(PROBE_OUT) w]
set partitions [get_cells -filter "ref_name == ldpc_channel" *]
foreach partition $partitions {
  set pins [get_pins -filter "direction == input" [get_full_name $partition]/sns_*]
  foreach scene {slow fast} {
    foreach end [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count [llength $pins] -endpoint_path_count 1] {
      puts $out "$scene [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
  }
}
proc mid_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
  return [expr {($early + $late) / 2}]
}
set reference [lindex [at_mean_arrival clk] end]
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] { if {[sta::is_clock $output]} { set gate 1 } }
  if {!$gate} { lappend registers $pin }
}
foreach scene {slow fast} corner {SS FF} {
  set source [open [string map [list CORNER $corner] $::env(CHANNEL_CLOCK)]]
  if {![regexp {registers (\d+) mean_latency_ps ([-0-9.]+)} [gets $source] -> count latency]} { error "cannot parse the latency file" }
  close $source
  set total 0.0
  foreach pin $registers { set total [expr {$total + [mid_arrival $pin $scene]}] }
  foreach partition $partitions {
    set total [expr {$total + $count * ([mid_arrival [get_pins [get_full_name $partition]/clk] $scene] + $latency)}]
  }
  puts $out "shift $scene [expr {$total / ([llength $registers] + [llength $partitions] * $count) - [mid_arrival $reference $scene]}]"
}
close $out
