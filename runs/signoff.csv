name,figure,value
hsw_partition,bench_intake_hits_per_cycle,2
hsw_partition,bench_warp_interval_cycles,16
hsw_partition,bench_winner_loop_cycles,11
hsw_partition,bench_workload_window_end_ns,9047
hsw_partition,bench_workload_window_start_ns,5205
hsw_partition,cell_area_um2,3857.49
hsw_partition,core_area_um2,7320.97
hsw_partition,die_area_um2,7506.95
hsw_partition,excepted_endpoints,0
hsw_partition,exceptions,2
hsw_partition,hold_slack_ns,0.006689
hsw_partition,period_ns,1
hsw_partition,power_mw,31.3664
hsw_partition,setup_slack_ns,0.033926
hsw_partition,synth_cells,26067
hsw_partition,timed_endpoints,16374
hsw_partition,wire_length_um,161562
hsw_partition_eco,bench_intake_hits_per_cycle,2
hsw_partition_eco,bench_warp_interval_cycles,16
hsw_partition_eco,bench_winner_loop_cycles,11
hsw_partition_eco,bench_workload_window_end_ns,9047
hsw_partition_eco,bench_workload_window_start_ns,5205
hsw_partition_eco,cell_area_um2,3860.97
hsw_partition_eco,core_area_um2,7320.97
hsw_partition_eco,die_area_um2,7506.95
hsw_partition_eco,excepted_endpoints,0
hsw_partition_eco,exceptions,2
hsw_partition_eco,hold_slack_ns,0.009949
hsw_partition_eco,period_ns,1
hsw_partition_eco,power_mw,31.4448
hsw_partition_eco,setup_slack_ns,0.02436
hsw_partition_eco,synth_cells,26067
hsw_partition_eco,timed_endpoints,16374
hsw_partition_eco,wire_length_um,161615
hsw_top,bench_intake_hits_per_cycle,2
hsw_top,bench_warp_interval_cycles,16
hsw_top,bench_winner_loop_cycles,11
hsw_top,bench_workload_window_end_ns,9047
hsw_top,bench_workload_window_start_ns,5205
hsw_top,cell_area_um2,4229.67
hsw_top,core_area_um2,43324.9
hsw_top,die_area_um2,43324.9
hsw_top,excepted_endpoints,384
hsw_top,exceptions,10
hsw_top,hold_slack_ns,0.010544
hsw_top,max_delays_ns,1
hsw_top,period_ns,1
hsw_top,power_mw,245.806
hsw_top,setup_slack_ns,0.035287
hsw_top,synth_cells,25086
hsw_top,timed_endpoints,26667
hsw_top,wire_length_um,333432
hsw_top_eco,bench_intake_hits_per_cycle,2
hsw_top_eco,bench_warp_interval_cycles,16
hsw_top_eco,bench_winner_loop_cycles,11
hsw_top_eco,bench_workload_window_end_ns,9047
hsw_top_eco,bench_workload_window_start_ns,5205
hsw_top_eco,cell_area_um2,4230.37
hsw_top_eco,core_area_um2,43324.9
hsw_top_eco,die_area_um2,43324.9
hsw_top_eco,excepted_endpoints,384
hsw_top_eco,exceptions,10
hsw_top_eco,hold_slack_ns,0.008584
hsw_top_eco,max_delays_ns,1
hsw_top_eco,period_ns,1
hsw_top_eco,power_mw,246.441
hsw_top_eco,setup_slack_ns,0.028972
hsw_top_eco,synth_cells,25086
hsw_top_eco,timed_endpoints,26667
hsw_top_eco,wire_length_um,333460
hsw_top_warp_stall,bench_intake_hits_per_cycle,2
hsw_top_warp_stall,bench_warp_interval_cycles,16
hsw_top_warp_stall,bench_winner_loop_cycles,11
hsw_top_warp_stall,bench_workload_window_end_ns,9047
hsw_top_warp_stall,bench_workload_window_start_ns,5205
hsw_top_warp_stall,cell_area_um2,4266.05
hsw_top_warp_stall,core_area_um2,43324.9
hsw_top_warp_stall,die_area_um2,43324.9
hsw_top_warp_stall,excepted_endpoints,384
hsw_top_warp_stall,exceptions,10
hsw_top_warp_stall,hold_slack_ns,0.011846
hsw_top_warp_stall,max_delays_ns,1
hsw_top_warp_stall,period_ns,1
hsw_top_warp_stall,power_mw,246.505
hsw_top_warp_stall,setup_slack_ns,0.026854
hsw_top_warp_stall,synth_cells,25203
hsw_top_warp_stall,timed_endpoints,26803
hsw_top_warp_stall,wire_length_um,338485
