# Sardoal-LDPC top after the ECO: checks, final views and timing in every scene

source [file dirname [info script]]/setup.tcl
read_design_corners
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_design_modes
source $platform/setRC.tcl

set antennas [check_antennas -report_file $::env(TOP_OUT)/eco_antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations" }
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
detailed_route -check_only -output_drc $::env(TOP_OUT)/eco_drc.rpt

write_db $::env(TOP_OUT)/eco.odb
write_def $::env(TOP_OUT)/sardoal_ldpc_eco.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(TOP_OUT)/sardoal_ldpc_eco.v

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing eco
