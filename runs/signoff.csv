name,figure,value
thp_equalizer,bench_latency_cycles,10
thp_equalizer,bench_mean_error_lsb,-0.4958
thp_equalizer,bench_symbols_per_cycle,4
thp_equalizer,cell_area_um2,1197.59
thp_equalizer,core_area_um2,2157.84
thp_equalizer,die_area_um2,2438.94
thp_equalizer,excepted_endpoints,0
thp_equalizer,exceptions,2
thp_equalizer,hold_slack_ns,0.008877
thp_equalizer,period_ns,1
thp_equalizer,power_mw,4.35556
thp_equalizer,setup_slack_ns,0.139256
thp_equalizer,synth_cells,6886
thp_equalizer,timed_endpoints,4664
thp_equalizer,wire_length_um,35095.6
thp_equalizer_1g2,bench_latency_cycles,10
thp_equalizer_1g2,bench_mean_error_lsb,-0.4958
thp_equalizer_1g2,bench_symbols_per_cycle,4
thp_equalizer_1g2,cell_area_um2,1197.59
thp_equalizer_1g2,core_area_um2,2157.84
thp_equalizer_1g2,die_area_um2,2438.94
thp_equalizer_1g2,excepted_endpoints,0
thp_equalizer_1g2,exceptions,2
thp_equalizer_1g2,hold_slack_ns,0.008877
thp_equalizer_1g2,period_ns,0.833
thp_equalizer_1g2,power_mw,5.4346
thp_equalizer_1g2,setup_slack_ns,0.03123
thp_equalizer_1g2,synth_cells,6886
thp_equalizer_1g2,timed_endpoints,4664
thp_equalizer_1g2,wire_length_um,35095.6
thp_precoder,bench_latency_cycles,10
thp_precoder,bench_mean_error_lsb,-0.4958
thp_precoder,bench_symbols_per_cycle,4
thp_precoder,cell_area_um2,1123.07
thp_precoder,core_area_um2,3438.55
thp_precoder,die_area_um2,3702.15
thp_precoder,excepted_endpoints,0
thp_precoder,exceptions,2
thp_precoder,hold_slack_ns,0.007402
thp_precoder,period_ns,1
thp_precoder,power_mw,15.6894
thp_precoder,setup_slack_ns,0.099164
thp_precoder,synth_cells,6310
thp_precoder,timed_endpoints,4788
thp_precoder,wire_length_um,36397.6
thp_precoder_1g2,bench_latency_cycles,10
thp_precoder_1g2,bench_mean_error_lsb,-0.4958
thp_precoder_1g2,bench_symbols_per_cycle,4
thp_precoder_1g2,cell_area_um2,1123.07
thp_precoder_1g2,core_area_um2,3438.55
thp_precoder_1g2,die_area_um2,3702.15
thp_precoder_1g2,excepted_endpoints,0
thp_precoder_1g2,exceptions,2
thp_precoder_1g2,hold_slack_ns,0.007402
thp_precoder_1g2,period_ns,0.833
thp_precoder_1g2,power_mw,18.756
thp_precoder_1g2,setup_slack_ns,0.032517
thp_precoder_1g2,synth_cells,6310
thp_precoder_1g2,timed_endpoints,4788
thp_precoder_1g2,wire_length_um,36397.6
thp_precoder_eco,bench_latency_cycles,10
thp_precoder_eco,bench_mean_error_lsb,0.0077
thp_precoder_eco,bench_symbols_per_cycle,4
thp_precoder_eco,cell_area_um2,1123.07
thp_precoder_eco,core_area_um2,3438.55
thp_precoder_eco,die_area_um2,3702.15
thp_precoder_eco,excepted_endpoints,0
thp_precoder_eco,exceptions,2
thp_precoder_eco,hold_slack_ns,0.007402
thp_precoder_eco,period_ns,1
thp_precoder_eco,power_mw,15.6882
thp_precoder_eco,setup_slack_ns,0.099157
thp_precoder_eco,synth_cells,6423
thp_precoder_eco,timed_endpoints,4790
thp_precoder_eco,wire_length_um,36401.1
thp_precoder_eco_1g2,bench_latency_cycles,10
thp_precoder_eco_1g2,bench_mean_error_lsb,0.0077
thp_precoder_eco_1g2,bench_symbols_per_cycle,4
thp_precoder_eco_1g2,cell_area_um2,1123.07
thp_precoder_eco_1g2,core_area_um2,3438.55
thp_precoder_eco_1g2,die_area_um2,3702.15
thp_precoder_eco_1g2,excepted_endpoints,0
thp_precoder_eco_1g2,exceptions,2
thp_precoder_eco_1g2,hold_slack_ns,0.007402
thp_precoder_eco_1g2,period_ns,0.833
thp_precoder_eco_1g2,power_mw,18.7554
thp_precoder_eco_1g2,setup_slack_ns,0.032517
thp_precoder_eco_1g2,synth_cells,6423
thp_precoder_eco_1g2,timed_endpoints,4790
thp_precoder_eco_1g2,wire_length_um,36401.1
thp_top,bench_latency_cycles,10
thp_top,bench_mean_error_lsb,-0.4958
thp_top,bench_symbols_per_cycle,4
thp_top,cell_area_um2,699.636
thp_top,core_area_um2,25407.7
thp_top,die_area_um2,26139
thp_top,excepted_endpoints,188
thp_top,exceptions,14
thp_top,hold_slack_ns,0.008861
thp_top,latency_spread_cycles,0
thp_top,max_delays_ns,6
thp_top,period_ns,1
thp_top,power_mw,69.5224
thp_top,setup_slack_ns,0.213254
thp_top,synth_cells,2881
thp_top,timed_endpoints,4182
thp_top,wire_length_um,47656.4
thp_top_1g2,bench_latency_cycles,10
thp_top_1g2,bench_mean_error_lsb,-0.4958
thp_top_1g2,bench_symbols_per_cycle,4
thp_top_1g2,cell_area_um2,699.636
thp_top_1g2,core_area_um2,25407.7
thp_top_1g2,die_area_um2,26139
thp_top_1g2,excepted_endpoints,188
thp_top_1g2,exceptions,14
thp_top_1g2,hold_slack_ns,0.008861
thp_top_1g2,latency_spread_cycles,0
thp_top_1g2,max_delays_ns,5.833
thp_top_1g2,period_ns,0.833
thp_top_1g2,power_mw,83.3491
thp_top_1g2,setup_slack_ns,0.046254
thp_top_1g2,synth_cells,2881
thp_top_1g2,timed_endpoints,4182
thp_top_1g2,wire_length_um,47656.4
thp_top_eco,bench_latency_cycles,10
thp_top_eco,bench_mean_error_lsb,0.0077
thp_top_eco,bench_symbols_per_cycle,4
thp_top_eco,cell_area_um2,699.636
thp_top_eco,core_area_um2,25407.7
thp_top_eco,die_area_um2,26139
thp_top_eco,excepted_endpoints,188
thp_top_eco,exceptions,14
thp_top_eco,hold_slack_ns,0.008861
thp_top_eco,latency_spread_cycles,0
thp_top_eco,max_delays_ns,6
thp_top_eco,period_ns,1
thp_top_eco,power_mw,69.5175
thp_top_eco,setup_slack_ns,0.213254
thp_top_eco,synth_cells,2881
thp_top_eco,timed_endpoints,4182
thp_top_eco,wire_length_um,47656.4
thp_top_eco_1g2,bench_latency_cycles,10
thp_top_eco_1g2,bench_mean_error_lsb,0.0077
thp_top_eco_1g2,bench_symbols_per_cycle,4
thp_top_eco_1g2,cell_area_um2,699.636
thp_top_eco_1g2,core_area_um2,25407.7
thp_top_eco_1g2,die_area_um2,26139
thp_top_eco_1g2,excepted_endpoints,188
thp_top_eco_1g2,exceptions,14
thp_top_eco_1g2,hold_slack_ns,0.008861
thp_top_eco_1g2,latency_spread_cycles,0
thp_top_eco_1g2,max_delays_ns,5.833
thp_top_eco_1g2,period_ns,0.833
thp_top_eco_1g2,power_mw,83.3464
thp_top_eco_1g2,setup_slack_ns,0.046254
thp_top_eco_1g2,synth_cells,2881
thp_top_eco_1g2,timed_endpoints,4182
thp_top_eco_1g2,wire_length_um,47656.4
