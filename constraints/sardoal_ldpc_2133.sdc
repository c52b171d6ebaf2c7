# Sardoal-LDPC top, speed grade 2133 (core clock 1,066.7 MHz, 937.5 ps), functional mode (ps, fF)
# The 2,000 MT/s grade's constraints with the core period and the bounds of one core period
# at 937.5 ps; every budget in ps and every exception as in that grade.

# Mode
# scan_mode steers tck into the clock muxes; functional timing runs with the muxes on clk.
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is off in functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name clk -period 937.5 [get_ports clk]

# The divider flop's own output can't carry the generated clock (the tree builder stops there),
# so axi_clk is defined on the output of the clock mux that follows it.
set axi_clock_pin [get_pins u_clock_reset.u_axi_clock_mux.u_cell/Y]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 $axi_clock_pin

# axi_phase forwards axi_clk to the AXI master, which samples and drives on its rising edge.
create_generated_clock -name axi_phase -source $axi_clock_pin -divide_by 1 [get_ports axi_phase]

create_clock -name tck -period 10000 [get_ports tck]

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

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set test [at_mean_arrival tck]

# Sense ports
set sense_in [get_ports {sns*_valid sns*_cells* sns*_bin* sns*_tag* sns*_attempt*}]
set_input_delay {*}$core -max 400 $sense_in
set_input_delay {*}$core -min 0 $sense_in
set_output_delay {*}$core -max 400 [get_ports sns*_ready]
set_output_delay {*}$core -min 0 [get_ports sns*_ready]

# Host bus
set_input_delay {*}$core -max 550 [get_ports host_ready]
set_input_delay {*}$core -min 0 [get_ports host_ready]
set host_out [get_ports {host_valid host_data* host_chan* host_tag* host_status host_last}]
set_output_delay {*}$core -max 550 $host_out
set_output_delay {*}$core -min 0 $host_out

# Retry requests
set_input_delay {*}$core -max 500 [get_ports rty_ready]
set_input_delay {*}$core -min 0 [get_ports rty_ready]
set retry_out [get_ports {rty_valid rty_chan* rty_tag* rty_attempt* rty_shift}]
set_output_delay {*}$core -max 500 $retry_out
set_output_delay {*}$core -min 0 $retry_out

# AXI4-Lite
set axi_in [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set_input_delay {*}$axi -max 900 $axi_in
set_input_delay {*}$axi -min 0 $axi_in
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$axi -max 900 $axi_out
set_output_delay {*}$axi -min 0 $axi_out

# Test access port
set_input_delay {*}$test -max 2000 [get_ports {tms tdi}]
set_input_delay {*}$test -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test -max 2000 [get_ports tdo]
set_output_delay {*}$test -min 0 [get_ports tdo]

# Scan ports
# The chains run between clk registers in this mode too. The ports sit on the east edge and the
# chains reach the far partitions, so the outside keeps only 100 ps of the period.
set_input_delay {*}$core -max 100 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 100 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous resets
# The resets assert asynchronously and release through reset synchronizers, so only a bound
# on the skew among the synchronizer inputs is kept, and no hold check.
set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n rst_axi_n trst_n}]
# No hold relation to any clock for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n rst_axi_n trst_n}]

# TAP and core crossings
# Requests from the TAP and status back to it pass through two-flop synchronizers; one clk period
# bounds the spread of the bits that cross together. The scan chains also run between TAP and
# core registers, and those paths end at scan inputs, which never capture in this mode (scan_en
# is held low); shift mode times them in one clock. The same bound serves both kinds of endpoint.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks tck] -to [get_clocks {clk axi_clk}]
# Synchronizer and scan inputs from tck, no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks {clk axi_clk}]
# Status bits into the TAP each cross through a synchronizer of their own. The MBIST controller
# sets refused or done, after the result bits, one axi_clk cycle before running falls, so one clk
# period bounds the spread and keeps that order: a capture that shows running at 0 shows the
# outcome. Scan inputs of TAP registers behind core registers never capture in this mode either.
set_max_delay -ignore_clock_latency 937.5 -from [get_clocks {clk axi_clk}] -to [get_clocks tck]
# Synchronizer and scan inputs into tck, no hold relation.
set_false_path -hold -from [get_clocks {clk axi_clk}] -to [get_clocks tck]
