name,figure,value
dir_bank,bench_hit_latency_cycles,10
dir_bank,bench_requests_per_cycle,1.7
dir_bank,cell_area_um2,6364.42
dir_bank,core_area_um2,20480.1
dir_bank,die_area_um2,21807
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.010087
dir_bank,period_ns,0.952
dir_bank,power_mw,98.4573
dir_bank,setup_slack_ns,0.024492
dir_bank,synth_cells,36959
dir_bank,timed_endpoints,23420
dir_bank,wire_length_um,563687
dir_tracker,bench_hit_latency_cycles,10
dir_tracker,bench_requests_per_cycle,1.7
dir_tracker,cell_area_um2,20688.2
dir_tracker,core_area_um2,33323.6
dir_tracker,die_area_um2,34926.7
dir_tracker,hold_slack_ns,0.002648
dir_tracker,period_ns,0.952
dir_tracker,power_mw,39.3848
dir_tracker,setup_slack_ns,0.033971
dir_tracker,synth_cells,94355
dir_tracker,wire_length_um,963087
