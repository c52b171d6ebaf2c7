# Synthesis of the top's own logic with gatesyn, the partitions kept as a black box
#
#   gatesyn tools/synth_top.tcl OUT_DIR SDC CHANNEL_LIB FILE...
#
# CHANNEL_LIB is the partition's slow-corner timing view, or "-" while there is none: the
# partition is then boxed from its RTL ports. Writes OUT_DIR/sardoal_ldpc.v and reports.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set channel_lib [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

set_thread_count 8

# Slow corner, RVT first so that it sets the units and gives flops and clock buffers
foreach vt {RVT LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
if {$channel_lib ne "-"} {
  read_liberty $channel_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# Barred cells, as for the partition
set_dont_use {DFFHQx4_ASAP7_75t_*}
set_dont_use {SDF*_ASAP7_75t_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL ASYNC_DFF*_ASAP7_75t_L ASYNC_DFF*_ASAP7_75t_SL}
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Registers pair by name with the RTL for the sign-off's equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

# The spine's units keep their borders, and their cells the path of their module in their
# names, so that placement can keep each unit together. The clocking module is flattened,
# since the constraints name its clock mux by its flat name.
set_keep_hierarchy concentrator axi_regs retry_manager mbist_ctrl jtag_tap spine_stage

if {$channel_lib eq "-"} {
  read_rtl -top sardoal_ldpc -blackbox ldpc_channel {*}$rtl_files
} else {
  set top_files [lsearch -all -inline -not -regexp $rtl_files {/ldpc_channel\.sv$}]
  read_rtl -top sardoal_ldpc {*}$top_files
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages -removed $out_dir/synth_removed.txt

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_checks.txt
write_netlist -flat -paths $out_dir/sardoal_ldpc.v
