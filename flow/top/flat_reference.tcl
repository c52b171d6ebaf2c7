# The whole design's flat reference of the port budgets, as the routed top's own timing
# estimates it (sourced by the ECO stage)
#
# The port budgets count from the register nearest the mean clock arrival. In the top's own
# timing, and in sign-off of the top, that is the mean of the top's own registers, since the
# partitions are seen through their timing views. The whole design's flat timing takes the
# mean of all registers, nearly all of them inside the partitions, so that the budgets of
# inputs into the partitions count from a different time. The flat mean counts every
# partition's registers at its clock pin's arrival plus the mean latency behind the pin that
# the partition's own layout gives at the corner (written with its timing views). One corner
# is loaded.

# Midpoint of the early and late arrival of clk's rising edge at a pin
proc flat_reference_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's registers as the port budgets count them: clocked on the rising edge of clk,
# the partitions, memories and clock gates left out
proc flat_reference_registers {} {
  set pins {}
  foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {!$gate} { lappend pins $pin }
  }
  if {![llength $pins]} { error "no register of the top's own on clk" }
  return $pins
}

# The flat mean less the arrival at the top's reference pin, at the loaded corner
# (CHANNEL_CLOCK names the partition's latency file, with CORNER for the corner)
proc flat_reference_shift {reference corner} {
  set file [string map [list CORNER $corner] $::env(CHANNEL_CLOCK)]
  set source [open $file r]
  set line [gets $source]
  close $source
  if {![regexp {^registers (\d+) mean_latency_ps ([-0-9.]+)$} $line -> count latency]} {
    error "$file: cannot parse '$line'"
  }
  set total 0.0
  set registers [flat_reference_registers]
  foreach pin $registers { set total [expr {$total + [flat_reference_arrival $pin]}] }
  set all [llength $registers]
  set partitions [get_cells -filter "ref_name == ldpc_channel" *]
  if {![llength $partitions]} { error "no partition instance" }
  foreach partition $partitions {
    set arrival [flat_reference_arrival [get_pins [get_full_name $partition]/clk]]
    set total [expr {$total + $count * ($arrival + $latency)}]
    incr all $count
  }
  set mean [expr {$total / $all}]
  set at [flat_reference_arrival $reference]
  puts [format "flat reference: %d top registers and %d partitions of %d registers (%.2f ps behind the pin), mean %.1f ps, top reference %.1f ps" \
    [llength $registers] [llength $partitions] $count $latency $mean $at]
  return [expr {$mean - $at}]
}
