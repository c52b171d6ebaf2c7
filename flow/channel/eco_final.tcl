# Channel partition after a metal-only ECO: checks, final views and timing
source flow/channel/settings.tcl
set_thread_count 4

set eco $::env(ECO_OUT)
define_corners slow fast
foreach lib $liberty_files { read_liberty -corner slow $lib }
foreach lib $liberty_files_fast { read_liberty -corner fast $lib }
foreach lef $lef_files { read_lef $lef }
read_def $eco/spliced.def
set block [ord::get_db_block]

# The DEF keeps no dont_touch: set it again on the spare gates and tie nets, as placement did
source flow/common/spares.tcl
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ni [lmap cell $spare_sequential { string cat $cell _ASAP7_75t_R }]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_c[0-9]+_tie_(lo|hi)$} [$net getName]]} { $net setDoNotTouch 1 }
}

# Checks
check_placement -verbose
set antennas [check_antennas -report_file $eco/antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations" }
detailed_route -check_only -output_drc $eco/drc.rpt
if {[file size $eco/drc.rpt] > 0} { error "routing violations in $eco/drc.rpt" }

write_db $eco/final.odb
write_def $eco/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco/final.v

# Timing on extracted wires
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report $eco/timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
set listing [open $eco/changed_nets.txt]
set changed [split [string trim [read $listing]] \n]
close $listing
foreach corner {slow fast} {
  foreach name $changed {
    report_checks -corner $corner -path_delay max -through [get_nets $name] -digits 1 >> $report
    report_checks -corner $corner -path_delay min -through [get_nets $name] -digits 1 >> $report
  }
}
set figures [open $eco/figures.rpt w]
foreach corner {slow fast} {
  puts $figures "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
  puts $figures "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
}
close $figures
