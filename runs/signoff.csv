name,figure,value
rayne_tbu,bench_hit_rate_pct,100
rayne_tbu,bench_main_hit_latency_cycles,6
rayne_tbu,bench_sweep_cycles,550
rayne_tbu,bench_workload_start_ns,4314
rayne_tbu,cell_area_um2,8611.02
rayne_tbu,cell_power_mw,6.98961
rayne_tbu,core_area_um2,40352.8
rayne_tbu,die_area_um2,41225.2
rayne_tbu,excepted_endpoints,6530
rayne_tbu,exceptions,13
rayne_tbu,hold_slack_ns,0.013508
rayne_tbu,max_delays_ns,1.176
rayne_tbu,period_ns,1.176
rayne_tbu,power_mw,63.6532
rayne_tbu,setup_slack_ns,0.068112
rayne_tbu,synth_cells,44604
rayne_tbu,timed_endpoints,73874
rayne_tbu,wire_length_um,604846
