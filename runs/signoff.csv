name,figure,value
rdu_part,bench_cycles,3795
rdu_part,bench_miss_latency_cycles,9
rdu_part,bench_random_beats_per_cycle,2.228
rdu_part,bench_read_beats_per_cycle,3.8
rdu_part,bench_workload_end_ns,2838
rdu_part,bench_workload_start_ns,616
rdu_part,cell_area_um2,6751.17
rdu_part,core_area_um2,15242.5
rdu_part,die_area_um2,15786.1
rdu_part,excepted_endpoints,0
rdu_part,exceptions,4
rdu_part,hold_slack_ns,0.001878
rdu_part,period_ns,1.111
rdu_part,power_mw,29.6029
rdu_part,setup_slack_ns,0.025994
rdu_part,synth_cells,33361
rdu_part,timed_endpoints,39952
rdu_part,wire_length_um,295514
