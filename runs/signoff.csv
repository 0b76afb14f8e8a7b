name,figure,value
uoc_bank,bench_idle_end_ns,6064
uoc_bank,bench_idle_start_ns,4730
uoc_bank,bench_lines_per_kcycle,1000
uoc_bank,bench_load_end_ns,4722
uoc_bank,bench_load_start_ns,274
uoc_bank,bench_lookup_latency_cycles,6
uoc_bank,cell_area_um2,3814.83
uoc_bank,core_area_um2,19712.2
uoc_bank,die_area_um2,19712.2
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,2
uoc_bank,hold_slack_ns,0.01324
uoc_bank,period_ns,1.111
uoc_bank,power_mw,33.1941
uoc_bank,setup_slack_ns,0.119199
uoc_bank,synth_cells,19762
uoc_bank,timed_endpoints,16856
uoc_bank,wire_length_um,304072
uoc_bank_b0,bench_idle_end_ns,6064
uoc_bank_b0,bench_idle_start_ns,4730
uoc_bank_b0,bench_lines_per_kcycle,1000
uoc_bank_b0,bench_load_end_ns,4722
uoc_bank_b0,bench_load_start_ns,274
uoc_bank_b0,bench_lookup_latency_cycles,6
uoc_bank_b0,cell_area_um2,3817.19
uoc_bank_b0,core_area_um2,19712.2
uoc_bank_b0,die_area_um2,19712.2
uoc_bank_b0,excepted_endpoints,0
uoc_bank_b0,exceptions,2
uoc_bank_b0,hold_slack_ns,0.008238
uoc_bank_b0,period_ns,1.111
uoc_bank_b0,power_mw,33.1945
uoc_bank_b0,setup_slack_ns,0.119189
uoc_bank_b0,synth_cells,19762
uoc_bank_b0,timed_endpoints,16856
uoc_bank_b0,wire_length_um,304103
uoc_bank_c0,bench_idle_end_ns,6064
uoc_bank_c0,bench_idle_start_ns,4730
uoc_bank_c0,bench_lines_per_kcycle,1000
uoc_bank_c0,bench_load_end_ns,4722
uoc_bank_c0,bench_load_start_ns,274
uoc_bank_c0,bench_lookup_latency_cycles,6
uoc_bank_c0,cell_area_um2,3806.07
uoc_bank_c0,core_area_um2,19712.2
uoc_bank_c0,die_area_um2,19712.2
uoc_bank_c0,excepted_endpoints,0
uoc_bank_c0,exceptions,2
uoc_bank_c0,hold_slack_ns,0.006063
uoc_bank_c0,period_ns,1.111
uoc_bank_c0,power_mw,34.0222
uoc_bank_c0,setup_slack_ns,0.024062
uoc_bank_c0,synth_cells,20072
uoc_bank_c0,timed_endpoints,16856
uoc_bank_c0,wire_length_um,299976
uoc_top,bench_hot_line_alone_seen_cycles,5
uoc_top,bench_hot_line_loops_seen_cycles,5
uoc_top,bench_hot_line_paired_seen_cycles,7
uoc_top,bench_hot_line_queued_seen_cycles,33
uoc_top,bench_idle_end_ns,6064
uoc_top,bench_idle_start_ns,4730
uoc_top,bench_lines_per_kcycle,1000
uoc_top,bench_load_end_ns,4722
uoc_top,bench_load_start_ns,274
uoc_top,bench_lookup_latency_cycles,6
uoc_top,cell_area_um2,5391.26
uoc_top,core_area_um2,159464
uoc_top,die_area_um2,159680
uoc_top,excepted_endpoints,0
uoc_top,exceptions,2
uoc_top,hold_slack_ns,0.013158
uoc_top,period_ns,1.111
uoc_top,power_mw,154.139
uoc_top,setup_slack_ns,0.044945
uoc_top,synth_cells,13626
uoc_top,timed_endpoints,32286
uoc_top,wire_length_um,830121
uoc_top_b0,bench_hot_line_alone_seen_cycles,5
uoc_top_b0,bench_hot_line_loops_seen_cycles,5
uoc_top_b0,bench_hot_line_paired_seen_cycles,7
uoc_top_b0,bench_hot_line_queued_seen_cycles,33
uoc_top_b0,bench_idle_end_ns,6064
uoc_top_b0,bench_idle_start_ns,4730
uoc_top_b0,bench_lines_per_kcycle,1000
uoc_top_b0,bench_load_end_ns,4722
uoc_top_b0,bench_load_start_ns,274
uoc_top_b0,bench_lookup_latency_cycles,6
uoc_top_b0,cell_area_um2,5435.34
uoc_top_b0,core_area_um2,159464
uoc_top_b0,die_area_um2,159680
uoc_top_b0,excepted_endpoints,0
uoc_top_b0,exceptions,2
uoc_top_b0,hold_slack_ns,0.008257
uoc_top_b0,period_ns,1.111
uoc_top_b0,power_mw,154.159
uoc_top_b0,setup_slack_ns,0.041088
uoc_top_b0,synth_cells,13626
uoc_top_b0,timed_endpoints,32286
uoc_top_b0,wire_length_um,834235
uoc_top_c0,bench_hot_line_alone_seen_cycles,5
uoc_top_c0,bench_hot_line_loops_seen_cycles,5
uoc_top_c0,bench_hot_line_paired_seen_cycles,7
uoc_top_c0,bench_hot_line_queued_seen_cycles,33
uoc_top_c0,bench_idle_end_ns,6064
uoc_top_c0,bench_idle_start_ns,4730
uoc_top_c0,bench_lines_per_kcycle,1000
uoc_top_c0,bench_load_end_ns,4722
uoc_top_c0,bench_load_start_ns,274
uoc_top_c0,bench_lookup_latency_cycles,6
uoc_top_c0,synth_cells,13626
uoc_train,bench_idle_end_ns,6064
uoc_train,bench_idle_start_ns,4730
uoc_train,bench_lines_per_kcycle,1000
uoc_train,bench_load_end_ns,4722
uoc_train,bench_load_start_ns,274
uoc_train,bench_lookup_latency_cycles,6
uoc_train,cell_area_um2,4731.09
uoc_train,core_area_um2,8189.29
uoc_train,die_area_um2,8258.7
uoc_train,excepted_endpoints,0
uoc_train,exceptions,2
uoc_train,hold_slack_ns,0.014965
uoc_train,period_ns,1.111
uoc_train,power_mw,5.19291
uoc_train,setup_slack_ns,0.016042
uoc_train,synth_cells,27661
uoc_train,timed_endpoints,12070
uoc_train,wire_length_um,243406
uoc_train_b0,bench_idle_end_ns,6064
uoc_train_b0,bench_idle_start_ns,4730
uoc_train_b0,bench_lines_per_kcycle,1000
uoc_train_b0,bench_load_end_ns,4722
uoc_train_b0,bench_load_start_ns,274
uoc_train_b0,bench_lookup_latency_cycles,6
uoc_train_b0,cell_area_um2,4731.66
uoc_train_b0,core_area_um2,8189.29
uoc_train_b0,die_area_um2,8258.7
uoc_train_b0,excepted_endpoints,0
uoc_train_b0,exceptions,2
uoc_train_b0,hold_slack_ns,0.009937
uoc_train_b0,period_ns,1.111
uoc_train_b0,power_mw,5.19367
uoc_train_b0,setup_slack_ns,0.015959
uoc_train_b0,synth_cells,27661
uoc_train_b0,timed_endpoints,12070
uoc_train_b0,wire_length_um,243421
uoc_train_c0,bench_idle_end_ns,6064
uoc_train_c0,bench_idle_start_ns,4730
uoc_train_c0,bench_lines_per_kcycle,1000
uoc_train_c0,bench_load_end_ns,4722
uoc_train_c0,bench_load_start_ns,274
uoc_train_c0,bench_lookup_latency_cycles,6
uoc_train_c0,cell_area_um2,4977.96
uoc_train_c0,core_area_um2,8189.29
uoc_train_c0,die_area_um2,8258.7
uoc_train_c0,excepted_endpoints,0
uoc_train_c0,exceptions,2
uoc_train_c0,hold_slack_ns,0.00325
uoc_train_c0,period_ns,1.111
uoc_train_c0,power_mw,5.31868
uoc_train_c0,setup_slack_ns,0.036286
uoc_train_c0,synth_cells,27661
uoc_train_c0,timed_endpoints,12070
uoc_train_c0,wire_length_um,231303
