# ldpc_channel, speed grade 2133 (core clock 1,066.7 MHz, 937.5 ps), functional mode (times in ps, loads in fF)
# The 2,000 MT/s grade's constraints with the core period and the bounds of one core period
# at 937.5 ps; every budget in ps and every exception as in that grade.

# Core clock
create_clock -name clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they carry 10% in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_256x32}]

# Test inputs
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low in this mode. The flow leaves it free, so that the
  # scan-in paths and the clock gates' test pins are timed and repaired for hold.
  set_case_analysis 0 [get_ports scan_en]
}

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sense interface (north edge, next to the die edge)
set sense_inputs [get_ports {sns_valid sns_cells[*] sns_bin[*] sns_tag[*] sns_attempt[*]}]
set_input_delay {*}$outside -max 500 $sense_inputs
set_input_delay {*}$outside -min 0 $sense_inputs
set_output_delay {*}$outside -max 500 [get_ports sns_ready]
set_output_delay {*}$outside -min 0 [get_ports sns_ready]

# Spine interfaces (south edge): decisions, failure notices, settings, MBIST, scan
set spine_inputs [get_ports {dec_ready fail_ready cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_enable
  mbist_en mbist_op mbist_addr[*] mbist_pat scan_mode scan_en scan_in[*]}]
set spine_outputs [get_ports {dec_valid dec_data[*] dec_tag[*] dec_status dec_last
  fail_valid fail_tag[*] fail_bin[*] fail_attempt[*] cfg_ack cfg_rdata[*] cfg_busy mbist_fail scan_out[*]}]
set_input_delay {*}$outside -max 550 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 550 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# Core reset
# rst_n is asserted asynchronously and reaches only the reset synchronizer, so its
# wire is bounded to one period instead of a budget against the clock.
set_max_delay -ignore_clock_latency 937.5 -from [get_ports rst_n]
# The synchronizer's two stages take care of release, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
