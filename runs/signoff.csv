name,figure,value
aweigh_dir,bench_hit_latency_cycles,10
aweigh_dir,bench_requests_per_cycle,1.69475
aweigh_dir,cell_area_um2,13713.4
aweigh_dir,core_area_um2,291600
aweigh_dir,die_area_um2,296284
aweigh_dir,excepted_endpoints,740
aweigh_dir,exceptions,7
aweigh_dir,hold_slack_ns,0.01054
aweigh_dir,max_delays_ns,0.952
aweigh_dir,period_ns,0.952
aweigh_dir,power_mw,407.635
aweigh_dir,setup_slack_ns,0.029735
aweigh_dir,synth_cells,48336
aweigh_dir,timed_endpoints,61172
aweigh_dir,wire_length_um,1.38312e+06
dir_bank,bench_hit_latency_cycles,10
dir_bank,bench_requests_per_cycle,1.71275
dir_bank,cell_area_um2,6699.93
dir_bank,core_area_um2,21174.4
dir_bank,die_area_um2,22516.2
dir_bank,excepted_endpoints,0
dir_bank,exceptions,1
dir_bank,hold_slack_ns,0.009268
dir_bank,period_ns,0.952
dir_bank,power_mw,98.1378
dir_bank,setup_slack_ns,0.048848
dir_bank,synth_cells,40762
dir_bank,timed_endpoints,24808
dir_bank,wire_length_um,572640
dir_bank_eco,bench_hit_latency_cycles,10
dir_bank_eco,bench_requests_per_cycle,1.71275
dir_bank_eco,cell_area_um2,6310.89
dir_bank_eco,core_area_um2,20566.9
dir_bank_eco,die_area_um2,21895.7
dir_bank_eco,eco_cells_moved,67
dir_bank_eco,excepted_endpoints,0
dir_bank_eco,exceptions,1
dir_bank_eco,hold_slack_ns,0.009515
dir_bank_eco,period_ns,0.952
dir_bank_eco,power_mw,98.1634
dir_bank_eco,setup_slack_ns,0.015686
dir_bank_eco,synth_cells,37922
dir_bank_eco,timed_endpoints,23528
dir_bank_eco,wire_length_um,524349
dir_tracker,bench_hit_latency_cycles,10
dir_tracker,bench_requests_per_cycle,1.69475
dir_tracker,cell_area_um2,23408.2
dir_tracker,core_area_um2,36360.9
dir_tracker,die_area_um2,38029.3
dir_tracker,hold_slack_ns,0.003649
dir_tracker,period_ns,0.952
dir_tracker,power_mw,40.7438
dir_tracker,setup_slack_ns,0.022075
dir_tracker,synth_cells,107635
dir_tracker,wire_length_um,1.16199e+06
