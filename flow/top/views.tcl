# Timing views of the routed top for chip integration, one mode and corner a session, and its LEF

source [file dirname [info script]]/setup.tcl
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set out $::env(VIEW_OUT)
set name [expr {$view_mode eq "func" ? "sardoal_ldpc" : "sardoal_ldpc_$view_mode"}]

read_design_lefs
read_corner_liberty $view_corner
read_def $::env(TOP_DEF)
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The mode's constraints without set_driving_cell: a driving cell on the clock port would be
# counted into every arc of the view.
set source [open [expr {$view_mode eq "func" ? $::env(TOP_SDC) : $::env(TOP_SHIFT_SDC)}] r]
set kept {}
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} { lappend kept $line }
}
close $source
set view_sdc $out/${name}_views.sdc
set target [open $view_sdc w]
puts $target [join $kept \n]
close $target
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${name}_$view_corner -cell_name sardoal_ldpc $out/${name}_$view_corner.lib

# The outline and pins are the same at every corner and mode
if {$view_corner eq "SS" && $view_mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out/sardoal_ldpc.lef
}
