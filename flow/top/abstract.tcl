# Partition abstract for the top: LEF and one corner's timing view from the placed partition

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32}
set_thread_count 8
# Speed grade (SARDOAL_GRADE, set by make's GRADE): the grade's memory views and constraints
set grade [expr {[info exists ::env(SARDOAL_GRADE)] ? $::env(SARDOAL_GRADE) : ""}]
set grade_suffix [expr {$grade eq "" ? "" : "_$grade"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# One corner a session: with several loaded, every view would get the slow clock-to-output.
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
# The memories have a typical view only, which serves every corner.
foreach master $macro_masters {
  read_liberty build/channel$grade_suffix/lib/$master.lib
}

read_def $::env(CHANNEL_DEF)

# The partition's constraints without set_driving_cell: a driving cell on the clock port
# would be counted into every arc of the view, and the top drives the pin itself.
set source [open constraints/ldpc_channel$grade_suffix.sdc r]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { lappend kept $line }
}
close $source
set view_sdc $out/ldpc_channel_views.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $view_sdc

# A routed partition is timed from its extracted wires and its built clock tree, so that
# the view carries the tree's insertion; a placed one from estimated wires and ideal clocks.
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ldpc_channel_$corner -cell_name ldpc_channel $out/ldpc_channel_$corner.lib

# Clock latency of the partition's registers, for the top's ECO stage. The whole
# design's flat timing counts the top's port budgets from the register nearest the mean clock
# arrival of all registers, nearly all of them inside the partitions, which the timing view
# does not show. Registers are counted as the port budgets count them: clocked on the rising
# edge of clk, memories and clock gates left out, each at the midpoint of its early and late
# latency behind the partition's clock pin. A placed partition has ideal clocks, and so no
# latency behind the pin.
set count 0
set total 0.0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro]} continue
  set gate 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} { set gate 1 }
  }
  if {$gate} continue
  incr count
  if {!$routed} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
  set total [expr {$total + ($early + $late) / 2.0}]
}
if {!$count} { error "no register on clk" }
set target [open $out/ldpc_channel_${corner}_clock.txt w]
puts $target [format "registers %d mean_latency_ps %.2f" $count [expr {$total / $count}]]
close $target

# The outline and pins are the same at every corner: write them with the slow view.
if {$corner eq "SS"} {
  set lef $out/ldpc_channel.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The partition routes on M1 to M6 up to its outline, but the written blockages stop at
  # its core and would let the top's wires into the strips between core and outline. They
  # are widened to the outline, on M5 short of the pin row at each edge.
  set dbu [$block getDefUnits]
  set width [expr {[[$block getDieArea] dx] / double($dbu)}]
  set height [expr {[[$block getDieArea] dy] / double($dbu)}]
  set pin_row 0.2
  set obstruction "  OBS\n"
  foreach layer {M1 M2 M3 M4 M6} {
    append obstruction [format "    LAYER %s ;\n     RECT  0 0 %.3f %.3f ;\n" $layer $width $height]
  }
  append obstruction [format "    LAYER M5 ;\n     RECT  0 %.3f %.3f %.3f ;\n" $pin_row $width [expr {$height - $pin_row}]]
  append obstruction "  END\n"
  set source [open $lef r]
  set text [read $source]
  close $source
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} { error "no OBS section in $lef" }
  set target [open $lef w]
  puts -nonewline $target $text
  close $target
}
