# Sardoal-LDPC top clock tree: clk balanced against the partitions' insertion, the AXI and
# test clock branches tuned by hand, repair at SS and FF in both modes

source [file dirname [info script]]/setup.tcl
read_design_corners
read_db $::env(TOP_OUT)/placed.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc inputs_of {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Late arrival of the clock's rising edge at a pin, at SS
proc arrival {iterm} {
  get_property [get_pins [iterm_name $iterm]] arrival_max_rise
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set time [get_property $pin arrival_max_rise]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  return [expr {$total / $count}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves a clock sink one net up its branch, past the buffer that drives it, and removes
# that buffer once it drives nothing; 0 if no buffer drives the sink.
proc move_up {sink} {
  set net [$sink getNet]
  set source [driver_of $net]
  if {$source eq "NULL"} { return 0 }
  set buffer [$source getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  $sink disconnect
  $sink connect [[$buffer findITerm A] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  estimate_parasitics -placement
  return 1
}

# Arrival of the clock at the net above a sink, were the sink moved there
proc arrival_above {sink} {
  set source [driver_of [$sink getNet]]
  if {$source eq "NULL"} { return "" }
  set buffer [$source getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { return "" }
  return [arrival [$buffer findITerm A]]
}

# Puts a buffer right before a clock sink and returns it
proc delay_sink {sink cell name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$sink getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [iterm_name $sink]] \
    -location $location -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  return $buffer
}

# Delays a clock sink by buffers until it arrives closest to the target; returns them
proc delay_to {sink target cell name} {
  set added {}
  while {[arrival $sink] < $target} {
    set before [arrival $sink]
    set buffer [delay_sink $sink $cell $name]
    if {[arrival $sink] - $target > $target - $before} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    lappend added $buffer
    if {[llength $added] > 40} { error "[iterm_name $sink] stays short of its clock arrival" }
  }
  return $added
}

# Test inputs of the clock muxes
# The tree builder traces tck through the muxes and balances the TAP's registers against
# the whole core tree behind them, which spread them over half a nanosecond. The muxes'
# test inputs leave tck while the trees are built and get a branch of their own
# afterwards.
set tck_net [$block findNet tck]
set core_mux [$block findInst u_clock_reset.u_core_clock_mux.u_cell]
set axi_mux [$block findInst u_clock_reset.u_axi_clock_mux.u_cell]
foreach mux [list $core_mux $axi_mux] {
  set pin [$mux findITerm B1]
  if {[$pin getNet] ne $tck_net} { error "[$mux getName] takes its test clock from [[$pin getNet] getName], not tck" }
  $pin disconnect
}

# Clock trees
# The partitions' views give the insertion behind their clock pins, and the tree clocks
# the pins that much ahead of the top's own registers. The clock muxes stay single, since
# copies would lose their test inputs, and no tree is held back for hold between clocks:
# the AXI clock's turn comes below. Clock wires are estimated on M5.
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
  -no_tree_balance -no_gate_clones

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Partition clock pins
# The sense inputs come from ports with a minimum delay of 0, so the partitions' clock pins
# must lead the top's registers by the hold time that the views give at the sense pins,
# at both corners, and their outputs want the pins as late as possible. Where a
# partition's sense inputs miss, the branch that serves only partition pins is taken up
# the tree a net at a time. The pins themselves stay behind their own buffer, whose long
# wire would otherwise load the upper tree.
proc sense_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -filter "direction == input" [$inst getName]/sns_*] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc serves_only {net pins} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {$iterm in $pins} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    if {![serves_only [[$inst findITerm Y] getNet] $pins]} { return 0 }
  }
  return 1
}

# Input of the first buffer above a partition pin whose own net serves other sinks too
proc branch_input {pin pins} {
  set net [$pin getNet]
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} { return NULL }
    set buffer [$source getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} { return NULL }
    set input [$buffer findITerm A]
    if {![serves_only [$input getNet] $pins]} { return $input }
    set net [$input getNet]
  }
}

set partitions [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "ldpc_channel" ? $inst : [continue]}
}]
set partition_pins [lmap inst $partitions { $inst findITerm clk }]
# The whole design's flat timing counts the top's port budgets from the register nearest the
# mean clock arrival of all registers, nearly all of them in the partitions, while sign-off
# of the top counts them from the top's own registers. Each delay cell at a partition pin
# moves the first reference later than the second. At 2,133 MT/s one or two cells on every
# partition put it 40.2 ps later at SS, and host_ready's paths, which the top meets with
# 32 ps, missed by 18.1 ps flat. A delay cell therefore stays only where the sense inputs
# keep 40 ps of hold slack; at 2,000 MT/s no partition had that much with a cell.
set partition_delay_hold_margin 40
set hand_cells {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  set moves 0
  while {[sense_hold_slack $inst] < $sense_hold_margin} {
    set input [branch_input $pin $partition_pins]
    if {$input eq "NULL" || ![move_up $input]} break
    incr moves
  }
  # The pin then comes back later while the sense inputs keep partition_delay_hold_margin
  # of hold slack, so that the partition's outputs reach the spine's registers later.
  set delays 0
  while {1} {
    set buffer [delay_sink $pin $partition_delay_buffer partition_clock_delay]
    if {[sense_hold_slack $inst] < $partition_delay_hold_margin} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    lappend hand_cells $buffer
    incr delays
  }
  puts [format "cts: %s clocked at %.1f ps after %d moves up and %d delay cells, sense inputs' hold slack %.1f ps" \
    [$inst getName] [arrival $pin] $moves $delays [sense_hold_slack $inst]]
}

# AXI clock divider
# The AXI registers are clocked through the divider, its clock mux and their own tree, so
# the divider must see clk that much ahead of clk's registers for the two clocks to be in
# step. The tree builder balances the divider like any other register, so its clock pin
# moves up its branch until it is early enough, buffers left without loads go, and delay
# cells make up the rest.
set path_cells [list $axi_mux]
set divider [[driver_of [[$axi_mux findITerm A1] getNet]] getInst]
while {![[$divider getMaster] isSequential]} {
  set inputs [inputs_of $divider]
  if {[llength $inputs] != 1} { error "no divider register behind the AXI clock mux" }
  lappend path_cells $divider
  set divider [[driver_of [[lindex $inputs 0] getNet]] getInst]
}

# The divider's output also feeds clk registers (the phase flop and the AXI reset hold),
# which now capture it late. A buffer takes these loads off the clock network, so that
# hold repair can pad them.
foreach cell [concat [list $divider] [lrange $path_cells 1 end]] {
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] && [$load getInst] ni $path_cells ? [iterm_name $load] : [continue]}
    }]
    if {[llength $loads]} {
      insert_buffer -buffer_cell $divider_data_buffer -load_pins [get_pins $loads] \
        -buffer_name divider_data -net_name divider_data
    }
  }
}
estimate_parasitics -placement

set divider_clock [$divider findITerm CLK]
set clk_mean [mean_register_arrival clk]
set axi_mean [mean_register_arrival axi_clk]
set divider_target [expr {$clk_mean - ($axi_mean - [arrival $divider_clock])}]
puts [format "cts: clk registers at %.1f ps, AXI registers at %.1f ps, divider at %.1f ps, wanted at %.1f ps" \
  $clk_mean $axi_mean [arrival $divider_clock] $divider_target]

while {[arrival $divider_clock] > $divider_target && [arrival_above $divider_clock] ne ""} {
  move_up $divider_clock
}
# A buffer next to the divider keeps the edge at its clock pin sharp, whatever wire the net
# above it has; its input moves up the branch too while the divider is still late.
set divider_buffer [delay_sink $divider_clock $divider_delay_buffer divider_clock_delay]
lappend hand_cells $divider_buffer
set divider_buffer_input [[$block findInst [get_full_name $divider_buffer]] findITerm A]
while {[arrival $divider_clock] > $divider_target && [arrival_above $divider_buffer_input] ne ""} {
  move_up $divider_buffer_input
}
lappend hand_cells {*}[delay_to $divider_clock $divider_target $divider_delay_buffer divider_clock_delay]
puts [format "cts: divider clocked at %.1f ps, AXI registers at %.1f ps" \
  [arrival $divider_clock] [mean_register_arrival axi_clk]]

# Test clock branch
# Both muxes take tck from the test clock's tree net whose driver lies nearest them.
set mux_centre [centre_of $core_mux]
set branch_net NULL
set branch_distance 1e12
set nets [list $tck_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  set all_buffers [expr {[llength $loads] > 0}]
  foreach inst $loads {
    if {![string match BUF* [[$inst getMaster] getName]]} { set all_buffers 0; continue }
    lappend nets [[$inst findITerm Y] getNet]
  }
  set source [driver_of $net]
  if {!$all_buffers || $source eq "NULL"} continue
  lassign [centre_of [$source getInst]] x y
  set distance [expr {abs($x - [lindex $mux_centre 0]) + abs($y - [lindex $mux_centre 1])}]
  if {$distance < $branch_distance} {
    set branch_net $net
    set branch_distance $distance
  }
}
if {$branch_net eq "NULL"} { error "no buffered net in the tck tree" }

set branch_buffer [odb::dbInst_create $block [$db findMaster $test_branch_buffer] test_clock_branch]
set test_net [odb::dbNet_create $block test_clock]
$test_net setSigType CLOCK
[$branch_buffer findITerm A] connect $branch_net
[$branch_buffer findITerm Y] connect $test_net
$branch_buffer setLocation {*}$mux_centre
$branch_buffer setPlacementStatus PLACED
[$core_mux findITerm B1] connect $test_net
[$axi_mux findITerm B1] connect $test_net
puts [format "cts: test clock branch from %s, %.1f um from the muxes" [$branch_net getName] [expr {$branch_distance / double($dbu)}]]

# Scan shift
# In shift tck reaches the TAP by its own tree, and the AXI and the core registers by their
# muxes, where the AXI registers sit fewer cells behind theirs. Left so, every path from
# the TAP or the AXI registers into the core (chains included) would need the difference
# as hold padding. The shift constraints join as a second mode, and chains of buffers bring
# the AXI mux's test input and the TAP's part of the tree in step with the core registers,
# judged by the mean clock arrival in shift at SS.
read_design_modes
estimate_parasitics -placement

proc shift_arrival {pin} {
  with_output_to_variable text { report_arrival -scene shift_slow -digits 3 [get_pins [iterm_name $pin]] }
  if {![regexp {\(tck \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no tck arrival at [iterm_name $pin]" }
  return [expr {($early + $late) / 2}]
}
proc shift_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [shift_arrival $pin]}] }
  return [expr {$total / [llength $pins]}]
}
proc rising_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend sinks $iterm
    } elseif {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend sinks {*}[rising_sinks [$output getNet]] }
      }
    }
  }
  return $sinks
}
# Puts buffers in front of the given pins of one net until the group's mean arrival in
# shift comes closest to the target; returns them.
proc align_in_shift {pins group target cell name} {
  set block [ord::get_db_block]
  set added {}
  while {[shift_mean $group] < $target} {
    set before [shift_mean $group]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap pin $pins { iterm_name $pin }]] \
      -buffer_name $name -net_name $name]
    estimate_parasitics -placement
    if {[shift_mean $group] - $target > $target - $before} {
      remove_buffers $buffer
      estimate_parasitics -placement
      break
    }
    lappend added $buffer
    set pins [list [[$block findInst [get_full_name $buffer]] findITerm A]]
    if {[llength $added] > 40} { error "$name: the group stays short of the core registers in scan shift" }
  }
  return $added
}

# A sample of the core registers: every 16th clk register of the top
set core_group {}
set index 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro] || [incr index] % 16} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lappend core_group [$inst findITerm [get_property $pin lib_pin_name]]
}
set axi_group {}
foreach pin [all_registers -clock axi_clk -rise_clock axi_clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lappend axi_group [$inst findITerm [get_property $pin lib_pin_name]]
}
set core_shift [shift_mean $core_group]

set chain [align_in_shift [list [$axi_mux findITerm B1]] $axi_group $core_shift $test_delay_buffer test_clock_delay]
lappend hand_cells {*}$chain
puts [format "cts: in scan shift the core registers at %.1f ps, the AXI registers at %.1f ps after %d buffers" \
  $core_shift [shift_mean $axi_group] [llength $chain]]

set tap_pins [lmap iterm [$branch_net getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $branch_buffer ? $iterm : [continue]}
}]
set tap_group [rising_sinks $branch_net]
set tap_chain [align_in_shift $tap_pins $tap_group $core_shift $tap_delay_buffer tap_clock_delay]
lappend hand_cells {*}$tap_chain
puts [format "cts: in scan shift the TAP registers at %.1f ps after %d buffers" [shift_mean $tap_group] [llength $tap_chain]]

# Cells placed by hand stay as they are through repair
set_dont_touch [concat [get_cells test_clock_branch] $hand_cells]
detailed_placement

# Limits of the nets that the case analysis holds constant
# Sign-off's electrical check judges the slew and load of every net, also of those that the
# case analysis of scan_mode and scan_en holds at a constant, where the timer sees no
# transition and the repairs see no limit broken. The tree builder moves the clock muxes
# towards their sinks, which stretches the select net that an inverter drives from scan_mode
# (at 2,133 MT/s a first layout reached 0.337 ns at the core mux against 0.32 ns). The limits
# are therefore repaired once here with that case analysis off in mode func, and it is then
# put back as the functional constraints give it (both ports at 0).
set_mode func
set case_ports [get_ports {scan_mode scan_en}]
unset_case_analysis $case_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $case_ports

# Repair, in both modes
estimate_parasitics -placement
repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# Timing
report_stage_timing cts

write_db $::env(TOP_OUT)/cts.odb
write_def $::env(TOP_OUT)/sardoal_ldpc_cts.def
