# Synthesis of the channel partition with gatesyn
#
#   gatesyn tools/synth.tcl OUT_DIR SDC FILE...
#
# Writes OUT_DIR/synth.v, the stages for eqcheck and the reports.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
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

# Memories last, from the run-time copies without their placeholder power
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_liberty $out_dir/lib/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Barred cells
# DFFHQx4 has no scan twin, and the scan swap keeps to DFFHQN and SDFH.
set_dont_use {DFFHQx4_ASAP7_75t_*}
# Scan flops come in after synthesis. Flops, latches and clock gates stay RVT,
# so that the swap and the clock tree see one flavour.
set_dont_use {SDF*_ASAP7_75t_* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
  ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL}
# The smallest drives crowd the pins of the lower layers, as in the platform's own list.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Registers pair by name with the RTL for the sign-off's equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register groups with an enable get a clock gate; the RTL's own gates stay
set_clock_gating -cells ICGx1_ASAP7_75t_R

read_rtl -top ldpc_channel {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages -removed $out_dir/synth_removed.txt

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
report_checks -path_count 10 > $out_dir/synth_checks.txt
write_netlist $out_dir/synth.v
