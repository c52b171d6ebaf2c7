# Timing view and LEF of the routed top for chip integration, one corner a session

source [file dirname [info script]]/setup.tcl
set view_corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

read_design_lefs
read_corner_liberty $view_corner
read_def $::env(TOP_DEF)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The top's constraints without set_driving_cell: a driving cell on the clock port would be
# counted into every arc of the view.
set source [open $::env(TOP_SDC) r]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { lappend kept $line }
}
close $source
set view_sdc $out/sardoal_ldpc_views.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name sardoal_ldpc_$view_corner -cell_name sardoal_ldpc $out/sardoal_ldpc_$view_corner.lib

# The outline and pins are the same at every corner
if {$view_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/sardoal_ldpc.lef
}
