name,figure,value
thp_equalizer,bench_latency_cycles,10
thp_equalizer,bench_mean_error_lsb,-0.4958
thp_equalizer,bench_symbols_per_cycle,4
thp_equalizer,cell_area_um2,1189.71
thp_equalizer,core_area_um2,2157.84
thp_equalizer,die_area_um2,2438.94
thp_equalizer,excepted_endpoints,0
thp_equalizer,exceptions,1
thp_equalizer,hold_slack_ns,0.009928
thp_equalizer,period_ns,1
thp_equalizer,power_mw,4.20726
thp_equalizer,setup_slack_ns,0.150509
thp_equalizer,synth_cells,6886
thp_equalizer,timed_endpoints,5833
thp_equalizer,wire_length_um,34802.8
thp_equalizer_1g2,bench_latency_cycles,10
thp_equalizer_1g2,bench_mean_error_lsb,-0.4958
thp_equalizer_1g2,bench_symbols_per_cycle,4
thp_equalizer_1g2,cell_area_um2,1189.71
thp_equalizer_1g2,core_area_um2,2157.84
thp_equalizer_1g2,die_area_um2,2438.94
thp_equalizer_1g2,excepted_endpoints,0
thp_equalizer_1g2,exceptions,1
thp_equalizer_1g2,hold_slack_ns,0.009928
thp_equalizer_1g2,period_ns,0.833
thp_equalizer_1g2,power_mw,5.25524
thp_equalizer_1g2,setup_slack_ns,0.024699
thp_equalizer_1g2,synth_cells,6886
thp_equalizer_1g2,timed_endpoints,5833
thp_equalizer_1g2,wire_length_um,34802.8
thp_precoder,bench_latency_cycles,10
thp_precoder,bench_mean_error_lsb,-0.4958
thp_precoder,bench_symbols_per_cycle,4
thp_precoder,cell_area_um2,1121.42
thp_precoder,core_area_um2,3571.98
thp_precoder,die_area_um2,3841.66
thp_precoder,excepted_endpoints,0
thp_precoder,exceptions,1
thp_precoder,hold_slack_ns,0.005352
thp_precoder,period_ns,1
thp_precoder,power_mw,15.2941
thp_precoder,setup_slack_ns,0.107138
thp_precoder,synth_cells,6222
thp_precoder,timed_endpoints,6008
thp_precoder,wire_length_um,37256
thp_precoder_1g2,bench_latency_cycles,10
thp_precoder_1g2,bench_mean_error_lsb,-0.4958
thp_precoder_1g2,bench_symbols_per_cycle,4
thp_precoder_1g2,cell_area_um2,1121.42
thp_precoder_1g2,core_area_um2,3571.98
thp_precoder_1g2,die_area_um2,3841.66
thp_precoder_1g2,excepted_endpoints,0
thp_precoder_1g2,exceptions,1
thp_precoder_1g2,hold_slack_ns,0.005352
thp_precoder_1g2,period_ns,0.833
thp_precoder_1g2,power_mw,18.2883
thp_precoder_1g2,setup_slack_ns,0.025416
thp_precoder_1g2,synth_cells,6222
thp_precoder_1g2,timed_endpoints,6008
thp_precoder_1g2,wire_length_um,37256
thp_precoder_eco,bench_latency_cycles,10
thp_precoder_eco,bench_mean_error_lsb,0.0077
thp_precoder_eco,bench_symbols_per_cycle,4
thp_precoder_eco,cell_area_um2,1121.42
thp_precoder_eco,core_area_um2,3571.98
thp_precoder_eco,die_area_um2,3841.66
thp_precoder_eco,excepted_endpoints,0
thp_precoder_eco,exceptions,1
thp_precoder_eco,hold_slack_ns,0.005352
thp_precoder_eco,period_ns,1
thp_precoder_eco,power_mw,15.293
thp_precoder_eco,setup_slack_ns,0.107205
thp_precoder_eco,synth_cells,6244
thp_precoder_eco,timed_endpoints,6010
thp_precoder_eco,wire_length_um,37269.2
thp_precoder_eco_1g2,bench_latency_cycles,10
thp_precoder_eco_1g2,bench_mean_error_lsb,0.0077
thp_precoder_eco_1g2,bench_symbols_per_cycle,4
thp_precoder_eco_1g2,cell_area_um2,1121.42
thp_precoder_eco_1g2,core_area_um2,3571.98
thp_precoder_eco_1g2,die_area_um2,3841.66
thp_precoder_eco_1g2,excepted_endpoints,0
thp_precoder_eco_1g2,exceptions,1
thp_precoder_eco_1g2,hold_slack_ns,0.005352
thp_precoder_eco_1g2,period_ns,0.833
thp_precoder_eco_1g2,power_mw,18.2884
thp_precoder_eco_1g2,setup_slack_ns,0.025416
thp_precoder_eco_1g2,synth_cells,6244
thp_precoder_eco_1g2,timed_endpoints,6010
thp_precoder_eco_1g2,wire_length_um,37269.2
thp_precoder_par,bench_latency_cycles,10
thp_precoder_par,bench_mean_error_lsb,-0.4958
thp_precoder_par,bench_symbols_per_cycle,4
thp_precoder_par,cell_area_um2,1124.92
thp_precoder_par,core_area_um2,3669.49
thp_precoder_par,die_area_um2,3943.6
thp_precoder_par,excepted_endpoints,0
thp_precoder_par,exceptions,1
thp_precoder_par,hold_slack_ns,0.006982
thp_precoder_par,period_ns,1
thp_precoder_par,power_mw,15.2609
thp_precoder_par,setup_slack_ns,0.036681
thp_precoder_par,synth_cells,6353
thp_precoder_par,timed_endpoints,6216
thp_precoder_par,wire_length_um,37983.6
thp_precoder_par_eco,bench_latency_cycles,10
thp_precoder_par_eco,bench_mean_error_lsb,0.0077
thp_precoder_par_eco,bench_symbols_per_cycle,4
thp_precoder_par_eco,cell_area_um2,1124.92
thp_precoder_par_eco,core_area_um2,3669.49
thp_precoder_par_eco,die_area_um2,3943.6
thp_precoder_par_eco,excepted_endpoints,0
thp_precoder_par_eco,exceptions,1
thp_precoder_par_eco,hold_slack_ns,0.006981
thp_precoder_par_eco,period_ns,1
thp_precoder_par_eco,power_mw,15.2606
thp_precoder_par_eco,setup_slack_ns,0.036681
thp_precoder_par_eco,synth_cells,6465
thp_precoder_par_eco,timed_endpoints,6218
thp_precoder_par_eco,wire_length_um,37986.2
thp_top,bench_latency_cycles,10
thp_top,bench_mean_error_lsb,-0.4958
thp_top,bench_symbols_per_cycle,4
thp_top,cell_area_um2,672.634
thp_top,core_area_um2,26050.6
thp_top,die_area_um2,26794.1
thp_top,excepted_endpoints,2006
thp_top,exceptions,13
thp_top,hold_slack_ns,0.00683
thp_top,latency_spread_cycles,0
thp_top,max_delays_ns,6
thp_top,period_ns,1
thp_top,power_mw,67.2497
thp_top,setup_slack_ns,0.285621
thp_top,synth_cells,2535
thp_top,timed_endpoints,5137
thp_top,wire_length_um,47382
thp_top_1g2,bench_latency_cycles,10
thp_top_1g2,bench_mean_error_lsb,-0.4958
thp_top_1g2,bench_symbols_per_cycle,4
thp_top_1g2,cell_area_um2,672.634
thp_top_1g2,core_area_um2,26050.6
thp_top_1g2,die_area_um2,26794.1
thp_top_1g2,excepted_endpoints,2006
thp_top_1g2,exceptions,13
thp_top_1g2,hold_slack_ns,0.00683
thp_top_1g2,latency_spread_cycles,0
thp_top_1g2,max_delays_ns,5.833
thp_top_1g2,period_ns,0.833
thp_top_1g2,power_mw,80.6473
thp_top_1g2,setup_slack_ns,0.118621
thp_top_1g2,synth_cells,2535
thp_top_1g2,timed_endpoints,5137
thp_top_1g2,wire_length_um,47382
thp_top_eco,bench_latency_cycles,10
thp_top_eco,bench_mean_error_lsb,0.0077
thp_top_eco,bench_symbols_per_cycle,4
thp_top_eco,cell_area_um2,672.634
thp_top_eco,core_area_um2,26050.6
thp_top_eco,die_area_um2,26794.1
thp_top_eco,excepted_endpoints,2006
thp_top_eco,exceptions,13
thp_top_eco,hold_slack_ns,0.00683
thp_top_eco,latency_spread_cycles,0
thp_top_eco,max_delays_ns,6
thp_top_eco,period_ns,1
thp_top_eco,power_mw,67.2453
thp_top_eco,setup_slack_ns,0.285621
thp_top_eco,synth_cells,2535
thp_top_eco,timed_endpoints,5137
thp_top_eco,wire_length_um,47382
thp_top_eco_1g2,bench_latency_cycles,10
thp_top_eco_1g2,bench_mean_error_lsb,0.0077
thp_top_eco_1g2,bench_symbols_per_cycle,4
thp_top_eco_1g2,cell_area_um2,672.634
thp_top_eco_1g2,core_area_um2,26050.6
thp_top_eco_1g2,die_area_um2,26794.1
thp_top_eco_1g2,excepted_endpoints,2006
thp_top_eco_1g2,exceptions,13
thp_top_eco_1g2,hold_slack_ns,0.00683
thp_top_eco_1g2,latency_spread_cycles,0
thp_top_eco_1g2,max_delays_ns,5.833
thp_top_eco_1g2,period_ns,0.833
thp_top_eco_1g2,power_mw,80.6476
thp_top_eco_1g2,setup_slack_ns,0.118621
thp_top_eco_1g2,synth_cells,2535
thp_top_eco_1g2,timed_endpoints,5137
thp_top_eco_1g2,wire_length_um,47382
thp_top_par,bench_latency_cycles,10
thp_top_par,bench_mean_error_lsb,-0.4958
thp_top_par,bench_symbols_per_cycle,4
thp_top_par,cell_area_um2,809.248
thp_top_par,core_area_um2,26520.4
thp_top_par,die_area_um2,27272.8
thp_top_par,excepted_endpoints,2248
thp_top_par,exceptions,13
thp_top_par,hold_slack_ns,0.008208
thp_top_par,latency_spread_cycles,0
thp_top_par,max_delays_ns,6
thp_top_par,period_ns,1
thp_top_par,power_mw,67.3182
thp_top_par,setup_slack_ns,0.179127
thp_top_par,synth_cells,3062
thp_top_par,timed_endpoints,5762
thp_top_par,wire_length_um,60366.1
thp_top_par_a1,bench_latency_cycles,10
thp_top_par_a1,bench_mean_error_lsb,-0.4958
thp_top_par_a1,bench_symbols_per_cycle,4
thp_top_par_a1,cell_area_um2,809.248
thp_top_par_a1,core_area_um2,26520.4
thp_top_par_a1,die_area_um2,27272.8
thp_top_par_a1,excepted_endpoints,2248
thp_top_par_a1,exceptions,13
thp_top_par_a1,hold_slack_ns,0.009193
thp_top_par_a1,latency_spread_cycles,0
thp_top_par_a1,max_delays_ns,6
thp_top_par_a1,period_ns,1
thp_top_par_a1,power_mw,67.3184
thp_top_par_a1,setup_slack_ns,0.179116
thp_top_par_a1,synth_cells,3080
thp_top_par_a1,timed_endpoints,5762
thp_top_par_a1,wire_length_um,60692.7
thp_top_par_eco,bench_latency_cycles,10
thp_top_par_eco,bench_mean_error_lsb,0.0077
thp_top_par_eco,bench_symbols_per_cycle,4
thp_top_par_eco,cell_area_um2,809.248
thp_top_par_eco,core_area_um2,26520.4
thp_top_par_eco,die_area_um2,27272.8
thp_top_par_eco,excepted_endpoints,2248
thp_top_par_eco,exceptions,13
thp_top_par_eco,hold_slack_ns,0.008208
thp_top_par_eco,latency_spread_cycles,0
thp_top_par_eco,max_delays_ns,6
thp_top_par_eco,period_ns,1
thp_top_par_eco,power_mw,67.3169
thp_top_par_eco,setup_slack_ns,0.179127
thp_top_par_eco,synth_cells,3062
thp_top_par_eco,timed_endpoints,5762
thp_top_par_eco,wire_length_um,60366.1
thp_top_par_eco_a1,bench_latency_cycles,10
thp_top_par_eco_a1,bench_mean_error_lsb,0.0077
thp_top_par_eco_a1,bench_symbols_per_cycle,4
thp_top_par_eco_a1,cell_area_um2,809.248
thp_top_par_eco_a1,core_area_um2,26520.4
thp_top_par_eco_a1,die_area_um2,27272.8
thp_top_par_eco_a1,excepted_endpoints,2248
thp_top_par_eco_a1,exceptions,13
thp_top_par_eco_a1,hold_slack_ns,0.009193
thp_top_par_eco_a1,latency_spread_cycles,0
thp_top_par_eco_a1,max_delays_ns,6
thp_top_par_eco_a1,period_ns,1
thp_top_par_eco_a1,power_mw,67.3171
thp_top_par_eco_a1,setup_slack_ns,0.179116
thp_top_par_eco_a1,synth_cells,3080
thp_top_par_eco_a1,timed_endpoints,5762
thp_top_par_eco_a1,wire_length_um,60692.7
