name,figure,value
rayne_tbu,bench_hit_rate_pct,100
rayne_tbu,bench_main_hit_latency_cycles,6
rayne_tbu,bench_sweep_cycles,550
rayne_tbu,bench_workload_start_ns,4314
rayne_tbu,cell_area_um2,9284.21
rayne_tbu,core_area_um2,40352.8
rayne_tbu,die_area_um2,41225.2
rayne_tbu,excepted_endpoints,6514
rayne_tbu,exceptions,13
rayne_tbu,hold_slack_ns,-0.216724
rayne_tbu,max_delays_ns,1.176
rayne_tbu,period_ns,1.176
rayne_tbu,power_mw,63.7336
rayne_tbu,setup_slack_ns,0.065873
rayne_tbu,synth_cells,45305
rayne_tbu,timed_endpoints,73850
rayne_tbu,wire_length_um,565868
rayne_tbu_eco,bench_hit_rate_pct,100
rayne_tbu_eco,bench_main_hit_latency_cycles,6
rayne_tbu_eco,bench_sweep_cycles,550
rayne_tbu_eco,bench_workload_start_ns,4314
rayne_tbu_eco,cell_area_um2,9599.05
rayne_tbu_eco,core_area_um2,40352.8
rayne_tbu_eco,die_area_um2,41225.2
rayne_tbu_eco,excepted_endpoints,6530
rayne_tbu_eco,exceptions,13
rayne_tbu_eco,hold_slack_ns,0.000432
rayne_tbu_eco,max_delays_ns,1.176
rayne_tbu_eco,period_ns,1.176
rayne_tbu_eco,power_mw,63.7565
rayne_tbu_eco,setup_slack_ns,0.064718
rayne_tbu_eco,synth_cells,48830
rayne_tbu_eco,timed_endpoints,73874
rayne_tbu_eco,wire_length_um,624542
