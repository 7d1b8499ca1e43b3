name,figure,value
prm_part,bench_clear_cycles,64
prm_part,bench_cycles,12201
prm_part,bench_hdr_latency_cycles,9
prm_part,bench_match_rate_mps,200
prm_part,bench_miss_rate_mps,1000
prm_part,bench_window_end_ns,8091.5
prm_part,bench_window_start_ns,2091.5
prm_part,cell_area_um2,1968.24
prm_part,core_area_um2,15071.4
prm_part,die_area_um2,32615.7
prm_part,excepted_endpoints,0
prm_part,exceptions,2
prm_part,hold_slack_ns,0.004289
prm_part,period_ns,1
prm_part,power_mw,50.2607
prm_part,setup_slack_ns,0.054776
prm_part,synth_cells,14673
prm_part,timed_endpoints,11114
prm_part,wire_length_um,334644
tagus_prm,bench_clear_cycles,64
tagus_prm,bench_cycles,12201
tagus_prm,bench_hdr_latency_cycles,9
tagus_prm,bench_match_rate_mps,200
tagus_prm,bench_miss_rate_mps,1000
tagus_prm,bench_window_end_ns,8091.5
tagus_prm,bench_window_start_ns,2091.5
tagus_prm,cell_area_um2,3525.81
tagus_prm,core_area_um2,173059
tagus_prm,die_area_um2,174889
tagus_prm,excepted_endpoints,8
tagus_prm,exceptions,10
tagus_prm,hold_slack_ns,0.005606
tagus_prm,max_delays_ns,13
tagus_prm,period_ns,1
tagus_prm,power_mw,224.853
tagus_prm,setup_slack_ns,0.029207
tagus_prm,synth_cells,12546
tagus_prm,timed_endpoints,25944
tagus_prm,wire_length_um,310875
tagus_prm_eco,bench_clear_cycles,64
tagus_prm_eco,bench_cycles,12201
tagus_prm_eco,bench_hdr_latency_cycles,9
tagus_prm_eco,bench_match_rate_mps,166.7
tagus_prm_eco,bench_miss_rate_mps,833.3
tagus_prm_eco,bench_window_end_ns,9709.8
tagus_prm_eco,bench_window_start_ns,2509.8
tagus_prm_eco,cell_area_um2,3528.77
tagus_prm_eco,core_area_um2,173059
tagus_prm_eco,die_area_um2,174889
tagus_prm_eco,excepted_endpoints,8
tagus_prm_eco,exceptions,10
tagus_prm_eco,hold_slack_ns,0.004532
tagus_prm_eco,max_delays_ns,13.6
tagus_prm_eco,period_ns,1.2
tagus_prm_eco,power_mw,210.771
tagus_prm_eco,setup_slack_ns,0.088931
tagus_prm_eco,synth_cells,12575
tagus_prm_eco,timed_endpoints,25944
tagus_prm_eco,wire_length_um,304600
tagus_prm_result_reset,bench_clear_cycles,64
tagus_prm_result_reset,bench_cycles,12201
tagus_prm_result_reset,bench_hdr_latency_cycles,9
tagus_prm_result_reset,bench_match_rate_mps,166.7
tagus_prm_result_reset,bench_miss_rate_mps,833.3
tagus_prm_result_reset,bench_window_end_ns,9709.8
tagus_prm_result_reset,bench_window_start_ns,2509.8
tagus_prm_result_reset,cell_area_um2,3424.07
tagus_prm_result_reset,core_area_um2,173059
tagus_prm_result_reset,die_area_um2,174889
tagus_prm_result_reset,excepted_endpoints,8
tagus_prm_result_reset,exceptions,10
tagus_prm_result_reset,hold_slack_ns,0.005639
tagus_prm_result_reset,max_delays_ns,13.6
tagus_prm_result_reset,period_ns,1.2
tagus_prm_result_reset,power_mw,253.791
tagus_prm_result_reset,setup_slack_ns,0.057052
tagus_prm_result_reset,synth_cells,12793
tagus_prm_result_reset,timed_endpoints,25932
tagus_prm_result_reset,wire_length_um,310082
