name,figure,value
rss,bench_descriptors_per_cycle,2
rss,bench_dispatch_latency,5
rss,bench_line_pair_lag0_backlog,2
rss,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss,bench_line_pair_lag1_backlog,2
rss,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss,bench_line_pair_moves_backlog,82
rss,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss,bench_line_pair_moves_longest_stall,58
rss,bench_line_pair_saturated_descriptors_per_cycle,1.4756
rss,bench_line_pair_sweep_lag0_backlog,6
rss,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3333
rss,bench_line_pair_sweep_lag1_backlog,6
rss,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss,cell_area_um2,10943.3
rss,core_area_um2,28226.3
rss,die_area_um2,29002
rss,excepted_endpoints,360
rss,exceptions,14
rss,hold_slack_ns,0.010894
rss,max_delays_ns,1.12
rss,period_ns,1.12
rss,power_mw,154.088
rss,setup_slack_ns,0.061814
rss,synth_cells,64250
rss,timed_endpoints,61729
rss,wire_length_um,517133
rss_compact,bench_descriptors_per_cycle,2
rss_compact,bench_dispatch_latency,5
rss_compact,bench_line_pair_lag0_backlog,2
rss_compact,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_compact,bench_line_pair_lag1_backlog,2
rss_compact,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_compact,bench_line_pair_moves_backlog,83
rss_compact,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_compact,bench_line_pair_moves_longest_stall,59
rss_compact,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_compact,bench_line_pair_sweep_lag0_backlog,6
rss_compact,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3332
rss_compact,bench_line_pair_sweep_lag1_backlog,6
rss_compact,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_compact,cell_area_um2,10848.9
rss_compact,core_area_um2,25231
rss_compact,die_area_um2,25964.6
rss_compact,excepted_endpoints,362
rss_compact,exceptions,14
rss_compact,hold_slack_ns,0.012884
rss_compact,max_delays_ns,1.12
rss_compact,period_ns,1.12
rss_compact,power_mw,153.94
rss_compact,setup_slack_ns,0.043583
rss_compact,synth_cells,64382
rss_compact,timed_endpoints,61726
rss_compact,wire_length_um,500687
rss_eco,bench_descriptors_per_cycle,2
rss_eco,bench_dispatch_latency,5
rss_eco,bench_line_pair_lag0_backlog,2
rss_eco,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_eco,bench_line_pair_lag1_backlog,2
rss_eco,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_eco,bench_line_pair_moves_backlog,83
rss_eco,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_eco,bench_line_pair_moves_longest_stall,59
rss_eco,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_eco,bench_line_pair_sweep_lag0_backlog,6
rss_eco,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3332
rss_eco,bench_line_pair_sweep_lag1_backlog,6
rss_eco,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_eco,cell_area_um2,10943.3
rss_eco,core_area_um2,28226.3
rss_eco,die_area_um2,29002
rss_eco,excepted_endpoints,360
rss_eco,exceptions,14
rss_eco,hold_slack_ns,0.011044
rss_eco,max_delays_ns,1.12
rss_eco,period_ns,1.12
rss_eco,power_mw,154.119
rss_eco,setup_slack_ns,0.061814
rss_eco,synth_cells,64382
rss_eco,timed_endpoints,61729
rss_eco,wire_length_um,517203
rss_fast,bench_descriptors_per_cycle,2
rss_fast,bench_dispatch_latency,5
rss_fast,bench_line_pair_lag0_backlog,2
rss_fast,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_fast,bench_line_pair_lag1_backlog,2
rss_fast,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_fast,bench_line_pair_moves_backlog,92
rss_fast,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_fast,bench_line_pair_moves_longest_stall,64
rss_fast,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_fast,bench_line_pair_sweep_lag0_backlog,6
rss_fast,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3334
rss_fast,bench_line_pair_sweep_lag1_backlog,6
rss_fast,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_fast,cell_area_um2,10994.6
rss_fast,core_area_um2,28226.3
rss_fast,die_area_um2,29002
rss_fast,excepted_endpoints,364
rss_fast,exceptions,14
rss_fast,hold_slack_ns,0.011551
rss_fast,max_delays_ns,1
rss_fast,period_ns,1
rss_fast,power_mw,168.462
rss_fast,setup_slack_ns,0.032603
rss_fast,synth_cells,64209
rss_fast,timed_endpoints,61727
rss_fast,wire_length_um,518045
rss_fast_reshape,bench_descriptors_per_cycle,2
rss_fast_reshape,bench_dispatch_latency,5
rss_fast_reshape,bench_line_pair_lag0_backlog,2
rss_fast_reshape,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_fast_reshape,bench_line_pair_lag1_backlog,2
rss_fast_reshape,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_fast_reshape,bench_line_pair_moves_backlog,92
rss_fast_reshape,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_fast_reshape,bench_line_pair_moves_longest_stall,64
rss_fast_reshape,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_fast_reshape,bench_line_pair_sweep_lag0_backlog,6
rss_fast_reshape,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3334
rss_fast_reshape,bench_line_pair_sweep_lag1_backlog,6
rss_fast_reshape,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_fast_reshape,cell_area_um2,11006
rss_fast_reshape,core_area_um2,26866.1
rss_fast_reshape,die_area_um2,27616.9
rss_fast_reshape,excepted_endpoints,364
rss_fast_reshape,exceptions,14
rss_fast_reshape,hold_slack_ns,0.011315
rss_fast_reshape,max_delays_ns,1
rss_fast_reshape,moved_share,0.0617757
rss_fast_reshape,period_ns,1
rss_fast_reshape,power_mw,168.842
rss_fast_reshape,setup_slack_ns,0.018597
rss_fast_reshape,synth_cells,64209
rss_fast_reshape,timed_endpoints,61727
rss_fast_reshape,wire_length_um,561378
rss_low_power,bench_descriptors_per_cycle,2
rss_low_power,bench_dispatch_latency,5
rss_low_power,bench_line_pair_lag0_backlog,2
rss_low_power,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_low_power,bench_line_pair_lag1_backlog,2
rss_low_power,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_low_power,bench_line_pair_moves_backlog,83
rss_low_power,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_low_power,bench_line_pair_moves_longest_stall,59
rss_low_power,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_low_power,bench_line_pair_sweep_lag0_backlog,6
rss_low_power,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3332
rss_low_power,bench_line_pair_sweep_lag1_backlog,6
rss_low_power,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_low_power,cell_area_um2,10276.8
rss_low_power,core_area_um2,28226.3
rss_low_power,die_area_um2,29002
rss_low_power,excepted_endpoints,360
rss_low_power,exceptions,14
rss_low_power,hold_slack_ns,0.009071
rss_low_power,max_delays_ns,1.12
rss_low_power,period_ns,1.12
rss_low_power,power_mw,76.3483
rss_low_power,setup_slack_ns,0.056637
rss_low_power,synth_cells,52427
rss_low_power,timed_endpoints,62958
rss_low_power,wire_length_um,484552
rss_reshape,bench_descriptors_per_cycle,2
rss_reshape,bench_dispatch_latency,5
rss_reshape,bench_line_pair_lag0_backlog,2
rss_reshape,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_reshape,bench_line_pair_lag1_backlog,2
rss_reshape,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_reshape,bench_line_pair_moves_backlog,82
rss_reshape,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_reshape,bench_line_pair_moves_longest_stall,58
rss_reshape,bench_line_pair_saturated_descriptors_per_cycle,1.4756
rss_reshape,bench_line_pair_sweep_lag0_backlog,6
rss_reshape,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3333
rss_reshape,bench_line_pair_sweep_lag1_backlog,6
rss_reshape,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_reshape,cell_area_um2,10942.8
rss_reshape,core_area_um2,26866.1
rss_reshape,die_area_um2,27616.9
rss_reshape,excepted_endpoints,360
rss_reshape,exceptions,14
rss_reshape,hold_slack_ns,0.004717
rss_reshape,max_delays_ns,1.12
rss_reshape,moved_share,0.0551512
rss_reshape,period_ns,1.12
rss_reshape,power_mw,154.427
rss_reshape,setup_slack_ns,0.05245
rss_reshape,synth_cells,64250
rss_reshape,timed_endpoints,61729
rss_reshape,wire_length_um,556550
rss_reshape_eco,bench_descriptors_per_cycle,2
rss_reshape_eco,bench_dispatch_latency,5
rss_reshape_eco,bench_line_pair_lag0_backlog,2
rss_reshape_eco,bench_line_pair_lag0_descriptors_per_cycle,1.3333
rss_reshape_eco,bench_line_pair_lag1_backlog,2
rss_reshape_eco,bench_line_pair_lag1_descriptors_per_cycle,1.3333
rss_reshape_eco,bench_line_pair_moves_backlog,83
rss_reshape_eco,bench_line_pair_moves_descriptors_per_cycle,1.3542
rss_reshape_eco,bench_line_pair_moves_longest_stall,59
rss_reshape_eco,bench_line_pair_saturated_descriptors_per_cycle,1.4771
rss_reshape_eco,bench_line_pair_sweep_lag0_backlog,6
rss_reshape_eco,bench_line_pair_sweep_lag0_descriptors_per_cycle,1.3332
rss_reshape_eco,bench_line_pair_sweep_lag1_backlog,6
rss_reshape_eco,bench_line_pair_sweep_lag1_descriptors_per_cycle,1.3333
rss_reshape_eco,cell_area_um2,10942.8
rss_reshape_eco,core_area_um2,26866.1
rss_reshape_eco,die_area_um2,27616.9
rss_reshape_eco,excepted_endpoints,360
rss_reshape_eco,exceptions,14
rss_reshape_eco,hold_slack_ns,0.00477
rss_reshape_eco,max_delays_ns,1.12
rss_reshape_eco,moved_share,0
rss_reshape_eco,period_ns,1.12
rss_reshape_eco,power_mw,154.46
rss_reshape_eco,setup_slack_ns,0.05245
rss_reshape_eco,synth_cells,64382
rss_reshape_eco,timed_endpoints,61729
rss_reshape_eco,wire_length_um,556619
