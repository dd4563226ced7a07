name,figure,value
batch_partition,bench_candidates_per_kcycle,1576
batch_partition,bench_core_release_to_ready_cycles,139
batch_partition,bench_core_reset_to_quiet_cycles,6
batch_partition,bench_cycles,10353
batch_partition,bench_drop_to_hit_cycles,16
batch_partition,bench_lanes_per_batch_x10,167
batch_partition,bench_measure_end_ns,11367
batch_partition,bench_measure_start_ns,1959
batch_partition,bench_result_to_cull_behind_cycles,1
batch_partition,bench_result_to_cull_head_cycles,1
batch_partition,bench_single_type_candidates_per_kcycle,1682
batch_partition,bench_single_type_lanes_per_batch_x10,283
batch_partition,cell_area_um2,11787.5
batch_partition,core_area_um2,23522.3
batch_partition,die_area_um2,23980.3
batch_partition,excepted_endpoints,0
batch_partition,exceptions,2
batch_partition,hold_slack_ns,0.003231
batch_partition,period_ns,1.176
batch_partition,power_mw,17.5012
batch_partition,setup_slack_ns,0.01982
batch_partition,synth_cells,56244
batch_partition,timed_endpoints,67442
batch_partition,wire_length_um,882148
hit_scheduler-A,bench_candidates_per_kcycle,1576
hit_scheduler-A,bench_core_release_to_ready_cycles,139
hit_scheduler-A,bench_core_reset_to_quiet_cycles,6
hit_scheduler-A,bench_cycles,10353
hit_scheduler-A,bench_drop_to_hit_cycles,16
hit_scheduler-A,bench_lanes_per_batch_x10,167
hit_scheduler-A,bench_measure_end_ns,11367
hit_scheduler-A,bench_measure_start_ns,1959
hit_scheduler-A,bench_result_to_cull_behind_cycles,1
hit_scheduler-A,bench_result_to_cull_head_cycles,1
hit_scheduler-A,bench_single_type_candidates_per_kcycle,1682
hit_scheduler-A,bench_single_type_lanes_per_batch_x10,283
hit_scheduler-A,bench_two_cand_both_ready_low_per_kcycle,214
hit_scheduler-A,bench_two_cand_candidates_per_kcycle,1570
hit_scheduler-A,bench_two_cand_lanes_per_batch_x10,318
hit_scheduler-A,cell_area_um2,3819.86
hit_scheduler-A,core_area_um2,134817
hit_scheduler-A,die_area_um2,136618
hit_scheduler-A,excepted_endpoints,458
hit_scheduler-A,exceptions,16
hit_scheduler-A,hold_slack_ns,-0.001496
hit_scheduler-A,max_delays_ns,1.176
hit_scheduler-A,period_ns,1.176
hit_scheduler-A,power_mw,290.323
hit_scheduler-A,setup_slack_ns,0.03173
hit_scheduler-A,synth_cells,14082
hit_scheduler-A,timed_endpoints,26566
hit_scheduler-A,wire_length_um,400102
hit_scheduler-B,bench_candidates_per_kcycle,1576
hit_scheduler-B,bench_core_release_to_ready_cycles,139
hit_scheduler-B,bench_core_reset_to_quiet_cycles,6
hit_scheduler-B,bench_cycles,10353
hit_scheduler-B,bench_drop_to_hit_cycles,16
hit_scheduler-B,bench_lanes_per_batch_x10,167
hit_scheduler-B,bench_measure_end_ns,11367
hit_scheduler-B,bench_measure_start_ns,1959
hit_scheduler-B,bench_result_to_cull_behind_cycles,1
hit_scheduler-B,bench_result_to_cull_head_cycles,1
hit_scheduler-B,bench_single_type_candidates_per_kcycle,1682
hit_scheduler-B,bench_single_type_lanes_per_batch_x10,283
hit_scheduler-B,bench_two_cand_both_ready_low_per_kcycle,214
hit_scheduler-B,bench_two_cand_candidates_per_kcycle,1570
hit_scheduler-B,bench_two_cand_lanes_per_batch_x10,318
hit_scheduler-B,cell_area_um2,3819.96
hit_scheduler-B,core_area_um2,121268
hit_scheduler-B,die_area_um2,122956
hit_scheduler-B,excepted_endpoints,458
hit_scheduler-B,exceptions,16
hit_scheduler-B,hold_slack_ns,0.003738
hit_scheduler-B,max_delays_ns,1.176
hit_scheduler-B,period_ns,1.176
hit_scheduler-B,power_mw,290.259
hit_scheduler-B,setup_slack_ns,0.030763
hit_scheduler-B,synth_cells,14082
hit_scheduler-B,timed_endpoints,26552
hit_scheduler-B,wire_length_um,403753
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
