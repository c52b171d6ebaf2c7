# Sardoal-LDPC top, speed grade 2133 (core clock 1,066.7 MHz, 937.5 ps), scan shift mode (ps, fF)
# The 2,000 MT/s grade's constraints with the core period and the bounds of one core period
# at 937.5 ps; every budget in ps and every exception as in that grade.

# Mode
# scan_mode steers tck into both clock muxes, so tck clocks every register in this mode.
set_case_analysis 1 [get_ports scan_mode]
# The flow leaves scan_en free so that functional paths under tck are timed and get hold repair;
# sign-off holds it at 1, the shift state.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
}

# Clocks
create_clock -name tck -period 10000 [get_ports tck]
# The AXI divider stays on clk, which the tester keeps running at the shift rate.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 4 [get_ports sns*_ready]
set_load 10 [get_ports host_*]

source /opt/signoff/sdc.tcl
set test [at_mean_arrival tck]

# Tester ports
# Every port is driven and sampled by the tester around tck, with a fifth of the period outside.
set timed_in [get_ports -filter "direction == input" {sns* host_* axi_* rty_* tms tdi scan_en scan_in*}]
set_input_delay {*}$test -max 2000 $timed_in
set_input_delay {*}$test -min 0 $timed_in
set_output_delay {*}$test -max 2000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
# axi_phase forwards the test clock in this mode; the tester takes it as a clock and samples
# no data on it.
set_false_path -to [get_ports axi_phase]

# Asynchronous resets
# The resets assert asynchronously and release through reset synchronizers, so only a bound
# on the skew among the synchronizer inputs is kept, and no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n rst_axi_n trst_n}]
# No hold relation to any clock for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n rst_axi_n trst_n}]
