# Sardoal-LDPC top, speed grade 2133 (core clock 1,066.7 MHz, 937.5 ps), scan capture mode (ps, fF)
# The 2,000 MT/s grade's constraints with the core period and the bounds of one core period
# at 937.5 ps; every budget in ps and every exception as in that grade.

# Mode
# scan_mode steers tck into both clock muxes, so tck clocks every register in this mode,
# and the AXI tree runs at the test clock without the divider.
set_case_analysis 1 [get_ports scan_mode]
# Capture takes functional data into the scan flops, so scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name tck -period 10000 [get_ports tck]
# The AXI divider stays on clk, which the tester keeps running at the test rate.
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

# AXI clock divider
# The divider flop is off the chains, so no pattern loads it and the tester gives clk no fixed
# phase to tck in capture. Its output reaches the phase and AXI-hold registers as an
# asynchronous input, bounded to one test period. That path carries about 0.9 ns of hold
# buffers that func mode needs between the divider's short tree and the core tree.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks tck]
# Asynchronous input in capture, so no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
