# Sardoal-LDPC top detailed route, repair on extracted wires, antennas and fill

source [file dirname [info script]]/setup.tcl
read_design_corners
read_db $::env(TOP_OUT)/global_route.odb
set ::clock_tree_built 1
read_design_modes
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $::env(TOP_OUT)/route_drc.rpt
write_db $::env(TOP_OUT)/route.odb

# Repair on the routed wires, where the tool has a hook for it
if {[file exists tools/top_route_repair.tcl]} {
  source tools/top_route_repair.tcl
}

# Antennas
# The kit's technology LEF has no antenna rules and the kit no diode, so the check must
# find nothing.
set antennas [check_antennas -report_file $::env(TOP_OUT)/antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations" }

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_OUT)/final.odb
write_def $::env(TOP_OUT)/sardoal_ldpc_final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(TOP_OUT)/sardoal_ldpc_final.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage_timing route
