name,figure,value
ray_slice,bench_candidates_per_kcycle,1576
ray_slice,bench_core_release_to_ready_cycles,139
ray_slice,bench_core_reset_to_quiet_cycles,6
ray_slice,bench_cycles,10353
ray_slice,bench_drop_to_hit_cycles,16
ray_slice,bench_lanes_per_batch_x10,167
ray_slice,bench_measure_end_ns,11367
ray_slice,bench_measure_start_ns,1959
ray_slice,bench_result_to_cull_behind_cycles,1
ray_slice,bench_result_to_cull_head_cycles,1
ray_slice,bench_single_type_candidates_per_kcycle,1682
ray_slice,bench_single_type_lanes_per_batch_x10,283
ray_slice,cell_area_um2,5829.54
ray_slice,core_area_um2,15808.7
ray_slice,die_area_um2,16088.9
ray_slice,excepted_endpoints,0
ray_slice,exceptions,2
ray_slice,hold_slack_ns,0.008171
ray_slice,period_ns,1.176
ray_slice,power_mw,66.5394
ray_slice,setup_slack_ns,0.035892
ray_slice,synth_cells,36421
ray_slice,timed_endpoints,32560
ray_slice,wire_length_um,289197
