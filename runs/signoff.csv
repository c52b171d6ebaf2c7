name,figure,value
ldpc_channel,bench_codeword_cycles,1800
ldpc_channel,bench_cycles,14373
ldpc_channel,bench_full_end_ns,12315
ldpc_channel,bench_full_start_ns,1549
ldpc_channel,bench_idle_end_ns,14371
ldpc_channel,bench_idle_start_ns,12371
ldpc_channel,bench_iteration_cycles,176
ldpc_channel,bench_latency_cycles,566
ldpc_channel,cell_area_um2,5228.78
ldpc_channel,core_area_um2,14335.8
ldpc_channel,die_area_um2,14874.1
ldpc_channel,excepted_endpoints,12
ldpc_channel,exceptions,11
ldpc_channel,hold_slack_ns,0.007226
ldpc_channel,max_delays_ns,1
ldpc_channel,period_ns,1
ldpc_channel,power_mw,26.9541
ldpc_channel,setup_slack_ns,0.031217
ldpc_channel,synth_cells,26977
ldpc_channel,timed_endpoints,45360
ldpc_channel,wire_length_um,235918
ldpc_channel_2133,bench_codeword_cycles,1800
ldpc_channel_2133,bench_cycles,14373
ldpc_channel_2133,bench_full_end_ns,12315
ldpc_channel_2133,bench_full_start_ns,1549
ldpc_channel_2133,bench_idle_end_ns,14371
ldpc_channel_2133,bench_idle_start_ns,12371
ldpc_channel_2133,bench_iteration_cycles,176
ldpc_channel_2133,bench_latency_cycles,566
ldpc_channel_2133,cell_area_um2,5263.8
ldpc_channel_2133,core_area_um2,14335.8
ldpc_channel_2133,die_area_um2,14874.1
ldpc_channel_2133,excepted_endpoints,12
ldpc_channel_2133,exceptions,11
ldpc_channel_2133,hold_slack_ns,0.010582
ldpc_channel_2133,max_delays_ns,0.9375
ldpc_channel_2133,period_ns,0.9375
ldpc_channel_2133,power_mw,29.2512
ldpc_channel_2133,setup_slack_ns,0.016441
ldpc_channel_2133,synth_cells,27189
ldpc_channel_2133,timed_endpoints,45360
ldpc_channel_2133,wire_length_um,239122
sardoal_ldpc,bench_codeword_cycles,1800
sardoal_ldpc,bench_cycles,21083
sardoal_ldpc,bench_full_end_ns,13679
sardoal_ldpc,bench_full_start_ns,8303
sardoal_ldpc,bench_idle_end_ns,15447
sardoal_ldpc,bench_idle_start_ns,13947
sardoal_ldpc,bench_iteration_cycles,176
sardoal_ldpc,bench_latency_cycles,569
sardoal_ldpc,bench_two_end_ns,20923
sardoal_ldpc,bench_two_start_ns,15547
sardoal_ldpc,cell_area_um2,3618.04
sardoal_ldpc,core_area_um2,166408
sardoal_ldpc,die_area_um2,173323
sardoal_ldpc,excepted_endpoints,128
sardoal_ldpc,exceptions,20
sardoal_ldpc,hold_slack_ns,0.011825
sardoal_ldpc,max_delays_ns,11.8
sardoal_ldpc,period_ns,1
sardoal_ldpc,power_mw,219.138
sardoal_ldpc,setup_slack_ns,0.028358
sardoal_ldpc,synth_cells,12977
sardoal_ldpc,timed_endpoints,35766
sardoal_ldpc,wire_length_um,328898
sardoal_ldpc_2133,bench_codeword_cycles,1800
sardoal_ldpc_2133,bench_cycles,21083
sardoal_ldpc_2133,bench_full_end_ns,13679
sardoal_ldpc_2133,bench_full_start_ns,8303
sardoal_ldpc_2133,bench_idle_end_ns,15447
sardoal_ldpc_2133,bench_idle_start_ns,13947
sardoal_ldpc_2133,bench_iteration_cycles,176
sardoal_ldpc_2133,bench_latency_cycles,569
sardoal_ldpc_2133,bench_two_end_ns,20923
sardoal_ldpc_2133,bench_two_start_ns,15547
sardoal_ldpc_2133,cell_area_um2,3722.51
sardoal_ldpc_2133,core_area_um2,166408
sardoal_ldpc_2133,die_area_um2,173323
sardoal_ldpc_2133,excepted_endpoints,132
sardoal_ldpc_2133,exceptions,20
sardoal_ldpc_2133,hold_slack_ns,0.006498
sardoal_ldpc_2133,max_delays_ns,11.7375
sardoal_ldpc_2133,period_ns,0.9375
sardoal_ldpc_2133,power_mw,237.935
sardoal_ldpc_2133,setup_slack_ns,0.036781
sardoal_ldpc_2133,synth_cells,12798
sardoal_ldpc_2133,timed_endpoints,35766
sardoal_ldpc_2133,wire_length_um,282260
