name,figure,value
meshlet_binner,bench_cull_latency_max_cycles,22
meshlet_binner,bench_cull_latency_min_cycles,22
meshlet_binner,bench_near_full_record_interval_max_cycles,10
meshlet_binner,bench_record_interval_cycles,10
meshlet_binner,bench_replay_pair_cycles,16
meshlet_binner,bench_testers,4
meshlet_binner,cell_area_um2,9604.72
meshlet_binner,core_area_um2,26079.2
meshlet_binner,cull_latency_spread_cycles,0
meshlet_binner,die_area_um2,26784.4
meshlet_binner,excepted_endpoints,0
meshlet_binner,exceptions,2
meshlet_binner,hold_slack_ns,0.009873
meshlet_binner,period_ns,1
meshlet_binner,power_mw,52.7144
meshlet_binner,replay_pair_excess_cycles,0
meshlet_binner,setup_slack_ns,0.015622
meshlet_binner,synth_cells,66857
meshlet_binner,timed_endpoints,38776
meshlet_binner,wire_length_um,431049
meshlet_binner_eco1,bench_cull_latency_max_cycles,22
meshlet_binner_eco1,bench_cull_latency_min_cycles,22
meshlet_binner_eco1,bench_near_full_record_interval_max_cycles,10
meshlet_binner_eco1,bench_record_interval_cycles,10
meshlet_binner_eco1,bench_replay_pair_cycles,16
meshlet_binner_eco1,bench_testers,4
meshlet_binner_eco1,cell_area_um2,9638.95
meshlet_binner_eco1,core_area_um2,26079.2
meshlet_binner_eco1,cull_latency_spread_cycles,0
meshlet_binner_eco1,die_area_um2,26784.4
meshlet_binner_eco1,excepted_endpoints,0
meshlet_binner_eco1,exceptions,2
meshlet_binner_eco1,hold_slack_ns,0.010348
meshlet_binner_eco1,period_ns,1
meshlet_binner_eco1,power_mw,52.8331
meshlet_binner_eco1,replay_pair_excess_cycles,0
meshlet_binner_eco1,setup_slack_ns,0.005561
meshlet_binner_eco1,synth_cells,66264
meshlet_binner_eco1,timed_endpoints,38784
meshlet_binner_eco1,wire_length_um,437929
