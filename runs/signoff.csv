name,figure,value
uoc_bank,bench_idle_end_ns,6064
uoc_bank,bench_idle_start_ns,4730
uoc_bank,bench_lines_per_kcycle,1000
uoc_bank,bench_load_end_ns,4722
uoc_bank,bench_load_start_ns,274
uoc_bank,bench_lookup_latency_cycles,6
uoc_bank,cell_area_um2,3827.6
uoc_bank,core_area_um2,19712.2
uoc_bank,die_area_um2,19712.2
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,2
uoc_bank,hold_slack_ns,0.011649
uoc_bank,period_ns,1.111
uoc_bank,power_mw,33.3062
uoc_bank,setup_slack_ns,0.068099
uoc_bank,synth_cells,19762
uoc_bank,timed_endpoints,16856
uoc_bank,wire_length_um,307812
uoc_bank_b0,bench_idle_end_ns,6064
uoc_bank_b0,bench_idle_start_ns,4730
uoc_bank_b0,bench_lines_per_kcycle,1000
uoc_bank_b0,bench_load_end_ns,4722
uoc_bank_b0,bench_load_start_ns,274
uoc_bank_b0,bench_lookup_latency_cycles,6
uoc_bank_b0,cell_area_um2,3841.33
uoc_bank_b0,core_area_um2,19712.2
uoc_bank_b0,die_area_um2,19712.2
uoc_bank_b0,excepted_endpoints,0
uoc_bank_b0,exceptions,2
uoc_bank_b0,hold_slack_ns,0.006738
uoc_bank_b0,period_ns,1.111
uoc_bank_b0,power_mw,33.3079
uoc_bank_b0,setup_slack_ns,0.068154
uoc_bank_b0,synth_cells,19762
uoc_bank_b0,timed_endpoints,16856
uoc_bank_b0,wire_length_um,307884
uoc_bank_c0,bench_idle_end_ns,6064
uoc_bank_c0,bench_idle_start_ns,4730
uoc_bank_c0,bench_lines_per_kcycle,1000
uoc_bank_c0,bench_load_end_ns,4722
uoc_bank_c0,bench_load_start_ns,274
uoc_bank_c0,bench_lookup_latency_cycles,6
uoc_bank_c0,cell_area_um2,3805.44
uoc_bank_c0,core_area_um2,19712.2
uoc_bank_c0,die_area_um2,19712.2
uoc_bank_c0,excepted_endpoints,0
uoc_bank_c0,exceptions,2
uoc_bank_c0,hold_slack_ns,0.007084
uoc_bank_c0,period_ns,1.111
uoc_bank_c0,power_mw,34.0222
uoc_bank_c0,setup_slack_ns,0.024202
uoc_bank_c0,synth_cells,20072
uoc_bank_c0,timed_endpoints,16856
uoc_bank_c0,wire_length_um,299971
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
uoc_top,cell_area_um2,5417.71
uoc_top,core_area_um2,159464
uoc_top,die_area_um2,159680
uoc_top,excepted_endpoints,0
uoc_top,exceptions,2
uoc_top,hold_slack_ns,0.011601
uoc_top,period_ns,1.111
uoc_top,power_mw,153.993
uoc_top,setup_slack_ns,0.04511
uoc_top,synth_cells,13626
uoc_top,timed_endpoints,32286
uoc_top,wire_length_um,816415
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
uoc_top_b0,cell_area_um2,5458.3
uoc_top_b0,core_area_um2,159464
uoc_top_b0,die_area_um2,159680
uoc_top_b0,excepted_endpoints,0
uoc_top_b0,exceptions,2
uoc_top_b0,hold_slack_ns,0.006902
uoc_top_b0,period_ns,1.111
uoc_top_b0,power_mw,154.004
uoc_top_b0,setup_slack_ns,0.048129
uoc_top_b0,synth_cells,13626
uoc_top_b0,timed_endpoints,32286
uoc_top_b0,wire_length_um,819915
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
uoc_train,cell_area_um2,4684.74
uoc_train,core_area_um2,8189.29
uoc_train,die_area_um2,8258.7
uoc_train,excepted_endpoints,0
uoc_train,exceptions,2
uoc_train,hold_slack_ns,0.011829
uoc_train,period_ns,1.111
uoc_train,power_mw,5.17548
uoc_train,setup_slack_ns,0.024497
uoc_train,synth_cells,27661
uoc_train,timed_endpoints,12070
uoc_train,wire_length_um,244775
uoc_train_b0,bench_idle_end_ns,6064
uoc_train_b0,bench_idle_start_ns,4730
uoc_train_b0,bench_lines_per_kcycle,1000
uoc_train_b0,bench_load_end_ns,4722
uoc_train_b0,bench_load_start_ns,274
uoc_train_b0,bench_lookup_latency_cycles,6
uoc_train_b0,cell_area_um2,4685.56
uoc_train_b0,core_area_um2,8189.29
uoc_train_b0,die_area_um2,8258.7
uoc_train_b0,excepted_endpoints,0
uoc_train_b0,exceptions,2
uoc_train_b0,hold_slack_ns,0.006796
uoc_train_b0,period_ns,1.111
uoc_train_b0,power_mw,5.17582
uoc_train_b0,setup_slack_ns,0.024486
uoc_train_b0,synth_cells,27661
uoc_train_b0,timed_endpoints,12070
uoc_train_b0,wire_length_um,244793
uoc_train_c0,bench_idle_end_ns,6064
uoc_train_c0,bench_idle_start_ns,4730
uoc_train_c0,bench_lines_per_kcycle,1000
uoc_train_c0,bench_load_end_ns,4722
uoc_train_c0,bench_load_start_ns,274
uoc_train_c0,bench_lookup_latency_cycles,6
uoc_train_c0,cell_area_um2,4817.96
uoc_train_c0,core_area_um2,8189.29
uoc_train_c0,die_area_um2,8258.7
uoc_train_c0,excepted_endpoints,0
uoc_train_c0,exceptions,2
uoc_train_c0,hold_slack_ns,0.002735
uoc_train_c0,period_ns,1.111
uoc_train_c0,power_mw,5.4162
uoc_train_c0,setup_slack_ns,0.031258
uoc_train_c0,synth_cells,27661
uoc_train_c0,timed_endpoints,12070
uoc_train_c0,wire_length_um,246531
