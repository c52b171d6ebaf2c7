# Sardoal-LDPC top ECO: the last timing misses, repaired and routed on extracted wires in
# one mode and corner at a time
#
# Sign-off times each mode and corner in a session of its own, and so counts the port
# budgets from the register nearest that corner's mean clock arrival. The routing stage
# times all four at once and counts from one register for both corners, up to 45 ps
# apart on the test clock. Each pass here loads one mode and corner, as sign-off does.

source [file dirname [info script]]/setup.tcl
read_design_lefs
set libraries [read_corner_liberty $::env(ECO_CORNER)]
# In the faster grade, a shift pass also times func at SS, whose setup its hold buffers
# must keep. Alone, the SS pass's hold buffers landed on func's host_ready paths and took
# 47 ps of func setup; timed with func at FF, the FF pass's buffers took 217 ps on the
# AXI write paths.
set func_libraries $libraries
if {$grade ne "" && $::env(ECO_MODE) eq "shift" && $::env(ECO_CORNER) ne "SS"} {
  set func_libraries [read_corner_liberty SS]
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
if {$grade ne "" && $::env(ECO_MODE) eq "shift"} {
  set_mode shift
  read_sdc $::env(TOP_SHIFT_SDC)
  set_propagated_clock [all_clocks]
  define_scene shift_$::env(ECO_CORNER) -mode shift -liberty $libraries
  read_sdc -mode func $::env(TOP_SDC)
  define_scene func_SS -mode func -liberty $func_libraries
  set_mode func
  set_propagated_clock [all_clocks]
  set_mode shift
} else {
  read_sdc [expr {$::env(ECO_MODE) eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(TOP_SDC)}]
  set_propagated_clock [all_clocks]
  # The reference pin of the core clock's port budgets, as the constraints just chose it
  set core_reference [at_mean_arrival clk]
}
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# The fillers make way for the repair's cells and come back after it.
remove_fillers
set hold_margin $eco_hold_margin
# The last shift pass at the faster grade keeps 20 ps of hold in hand. Sign-off's capture mode
# and the flat check read a scan stitch from the concentrator into the AXI registers, whose two
# test clock branches part at the clock muxes, 9.7 ps and 13.5 ps shorter than this pass's
# shift timing does (+2.1 ps and -1.7 ps against +11.8 ps). Three scan inputs of the top and
# no data input had less than 20 ps in that timing.
if {$grade ne "" && $::env(ECO_MODE) eq "shift" && [string match *_last.odb $::env(ECO_OUT)]} {
  set hold_margin 20
}
set setup_margin $eco_setup_margin
# The faster grade keeps more setup in hand. The whole design's flat timing counts the top's
# port budgets from a register that may sit in a partition, which read the host bus up to
# 14 ps worse than the top alone.
if {$grade ne ""} { set setup_margin $eco_setup_margin_grade }
# Sense inputs against the whole design's flat reference
# The sense inputs into the partitions have a minimum input delay of 0, counted here and in
# sign-off of the top from the top's own reference register, and in the whole design's flat
# timing from a register near the mean of all registers (flat_reference.tcl). Where the flat
# reference is the earlier, the sense inputs' hold is repaired from it, with a margin of its
# own: the partitions' timing views read the hold at a sense pin better than flat timing
# does, the more so at SS. On the routed layouts of both grades, before this repair, they
# read it up to 12.8 ps better at FF and 20.6 ps at SS, and 2.2 to 6.6 ps on average (run
# record "Sense input hold against the flat reference"), the worst on the same pins in every
# partition; the estimate of the flat mean came within 2 ps of the flat timer's. The minimum
# input delay of the sense ports is lowered for the repair alone, so that each sense pin
# keeps that margin over the earlier reference.
set sense_hold_margins {SS 26 FF 18}
if {$::env(ECO_MODE) eq "func"} {
  source [file dirname [info script]]/flat_reference.tcl
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set shift [flat_reference_shift [lindex $core_reference end] $::env(ECO_CORNER)]
  set sense_ports [get_ports -filter "direction == input" sns*]
  set sense_delay [expr {min(0.0, $shift) - ([dict get $sense_hold_margins $::env(ECO_CORNER)] - $hold_margin)}]
  set_input_delay {*}$core_reference -min $sense_delay $sense_ports
  puts [format "eco: flat reference %+.1f ps from the top's; %d sense ports repaired with a minimum input delay of %.1f ps" \
    $shift [llength $sense_ports] $sense_delay]
}
if {[file exists tools/top_route_repair.tcl]} {
  source tools/top_route_repair.tcl
}
filler_placement $filler_cells
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts [format "eco: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $::env(ECO_MODE) $::env(ECO_CORNER) \
  [worst_slack -max] [worst_slack -min]]
write_db $::env(ECO_OUT)
