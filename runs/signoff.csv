name,figure,value
rayne_tbu,bench_hit_rate_pct,100
rayne_tbu,bench_main_hit_latency_cycles,6
rayne_tbu,bench_sweep_cycles,550
rayne_tbu,bench_workload_start_ns,4314
rayne_tbu,cell_area_um2,8504.76
rayne_tbu,cell_power_mw,7.15039
rayne_tbu,core_area_um2,40352.8
rayne_tbu,die_area_um2,41225.2
rayne_tbu,excepted_endpoints,6532
rayne_tbu,exceptions,13
rayne_tbu,hold_slack_ns,0.009218
rayne_tbu,max_delays_ns,1.176
rayne_tbu,period_ns,1.176
rayne_tbu,power_mw,63.839
rayne_tbu,setup_slack_ns,0.214763
rayne_tbu,synth_cells,44564
rayne_tbu,timed_endpoints,73880
rayne_tbu,wire_length_um,607111
rayne_tbu_1000,bench_hit_rate_pct,100
rayne_tbu_1000,bench_main_hit_latency_cycles,6
rayne_tbu_1000,bench_sweep_cycles,550
rayne_tbu_1000,bench_workload_start_ns,3681
rayne_tbu_1000,cell_area_um2,8504.76
rayne_tbu_1000,core_area_um2,40352.8
rayne_tbu_1000,die_area_um2,41225.2
rayne_tbu_1000,excepted_endpoints,6532
rayne_tbu_1000,exceptions,13
rayne_tbu_1000,hold_slack_ns,0.009218
rayne_tbu_1000,max_delays_ns,1
rayne_tbu_1000,period_ns,1
rayne_tbu_1000,power_mw,68.7696
rayne_tbu_1000,setup_slack_ns,0.038763
rayne_tbu_1000,synth_cells,44564
rayne_tbu_1000,timed_endpoints,73880
rayne_tbu_1000,wire_length_um,607111
