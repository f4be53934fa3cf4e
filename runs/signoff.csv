name,figure,value
iris_rdu,bench_cycles,3795
iris_rdu,bench_miss_latency_cycles,9
iris_rdu,bench_random_beats_per_cycle,2.228
iris_rdu,bench_read_beats_per_cycle,3.8
iris_rdu,bench_workload_end_ns,2838
iris_rdu,bench_workload_start_ns,616
iris_rdu,cell_area_um2,6794.02
iris_rdu,core_area_um2,118592
iris_rdu,die_area_um2,120344
iris_rdu,excepted_endpoints,456
iris_rdu,exceptions,18
iris_rdu,hold_slack_ns,0.004492
iris_rdu,max_delays_ns,11.111
iris_rdu,period_ns,1.111
iris_rdu,power_mw,133.074
iris_rdu,setup_slack_ns,0.003714
iris_rdu,synth_cells,35715
iris_rdu,timed_endpoints,48187
iris_rdu,wire_length_um,630558
rdu_part,bench_cycles,3795
rdu_part,bench_miss_latency_cycles,9
rdu_part,bench_random_beats_per_cycle,2.228
rdu_part,bench_read_beats_per_cycle,3.8
rdu_part,bench_workload_end_ns,2838
rdu_part,bench_workload_start_ns,616
rdu_part,cell_area_um2,6432.62
rdu_part,core_area_um2,15242.5
rdu_part,die_area_um2,15786.1
rdu_part,excepted_endpoints,0
rdu_part,exceptions,4
rdu_part,hold_slack_ns,0.001982
rdu_part,period_ns,1.111
rdu_part,power_mw,21.9268
rdu_part,setup_slack_ns,0.016422
rdu_part,synth_cells,33361
rdu_part,timed_endpoints,39952
rdu_part,wire_length_um,297112
