name,figure,value
sxm_lane_group,bench_busy_cycles,2081
sxm_lane_group,bench_busy_end_ns,23747
sxm_lane_group,bench_busy_start_ns,21300.9
sxm_lane_group,bench_cycles,20330
sxm_lane_group,bench_permute_latency_cycles,7
sxm_lane_group,bench_transpose_latency_cycles,20
sxm_lane_group,bench_vectors_per_cycle,1
sxm_lane_group,cell_area_um2,3281.24
sxm_lane_group,core_area_um2,8014.86
sxm_lane_group,die_area_um2,8230.12
sxm_lane_group,excepted_endpoints,0
sxm_lane_group,exceptions,2
sxm_lane_group,hold_slack_ns,0.012918
sxm_lane_group,period_ns,1.176
sxm_lane_group,power_mw,31.2549
sxm_lane_group,setup_slack_ns,0.164284
sxm_lane_group,synth_cells,18978
sxm_lane_group,timed_endpoints,12614
sxm_lane_group,wire_length_um,273280
sxm_lane_group_1ghz,bench_busy_cycles,2081
sxm_lane_group_1ghz,bench_busy_end_ns,23377
sxm_lane_group_1ghz,bench_busy_start_ns,21297
sxm_lane_group_1ghz,bench_cycles,23522
sxm_lane_group_1ghz,bench_permute_latency_cycles,7
sxm_lane_group_1ghz,bench_transpose_latency_cycles,20
sxm_lane_group_1ghz,bench_vectors_per_cycle,1
sxm_lane_group_1ghz,cell_area_um2,3330.01
sxm_lane_group_1ghz,core_area_um2,8014.86
sxm_lane_group_1ghz,die_area_um2,8230.12
sxm_lane_group_1ghz,excepted_endpoints,0
sxm_lane_group_1ghz,exceptions,2
sxm_lane_group_1ghz,hold_slack_ns,0.014201
sxm_lane_group_1ghz,period_ns,1
sxm_lane_group_1ghz,power_mw,36.6685
sxm_lane_group_1ghz,setup_slack_ns,0.047431
sxm_lane_group_1ghz,synth_cells,18475
sxm_lane_group_1ghz,timed_endpoints,12614
sxm_lane_group_1ghz,wire_length_um,280496
sxm_slice,bench_busy_cycles,2081
sxm_slice,bench_busy_end_ns,23747
sxm_slice,bench_busy_start_ns,21300.9
sxm_slice,bench_cycles,20330
sxm_slice,bench_permute_latency_cycles,7
sxm_slice,bench_transpose_latency_cycles,20
sxm_slice,bench_vectors_per_cycle,1
sxm_slice,cell_area_um2,4201.07
sxm_slice,core_area_um2,64933.4
sxm_slice,die_area_um2,65551.7
sxm_slice,excepted_endpoints,1420
sxm_slice,exceptions,10
sxm_slice,hold_slack_ns,0.011932
sxm_slice,max_delays_ns,1.176
sxm_slice,period_ns,1.176
sxm_slice,power_mw,185.158
sxm_slice,setup_slack_ns,0.127707
sxm_slice,synth_cells,12969
sxm_slice,timed_endpoints,30654
sxm_slice,wire_length_um,857316
sxm_slice_1ghz,bench_busy_cycles,2081
sxm_slice_1ghz,bench_busy_end_ns,23377
sxm_slice_1ghz,bench_busy_start_ns,21297
sxm_slice_1ghz,bench_cycles,23522
sxm_slice_1ghz,bench_permute_latency_cycles,7
sxm_slice_1ghz,bench_transpose_latency_cycles,20
sxm_slice_1ghz,bench_vectors_per_cycle,1
sxm_slice_1ghz,cell_area_um2,4442.34
sxm_slice_1ghz,core_area_um2,64933.4
sxm_slice_1ghz,die_area_um2,65551.7
sxm_slice_1ghz,excepted_endpoints,1420
sxm_slice_1ghz,exceptions,10
sxm_slice_1ghz,hold_slack_ns,0.010109
sxm_slice_1ghz,max_delays_ns,1
sxm_slice_1ghz,period_ns,1
sxm_slice_1ghz,power_mw,218.609
sxm_slice_1ghz,setup_slack_ns,0.059503
sxm_slice_1ghz,synth_cells,12957
sxm_slice_1ghz,timed_endpoints,30654
sxm_slice_1ghz,wire_length_um,853754
sxm_slice_1ghz_eco,bench_busy_cycles,2081
sxm_slice_1ghz_eco,bench_busy_end_ns,23377
sxm_slice_1ghz_eco,bench_busy_start_ns,21297
sxm_slice_1ghz_eco,bench_cycles,23522
sxm_slice_1ghz_eco,bench_permute_latency_cycles,7
sxm_slice_1ghz_eco,bench_transpose_latency_cycles,20
sxm_slice_1ghz_eco,bench_vectors_per_cycle,1
sxm_slice_1ghz_eco,cell_area_um2,4455.74
sxm_slice_1ghz_eco,core_area_um2,64933.4
sxm_slice_1ghz_eco,die_area_um2,65551.7
sxm_slice_1ghz_eco,excepted_endpoints,1460
sxm_slice_1ghz_eco,exceptions,10
sxm_slice_1ghz_eco,hold_slack_ns,0.010119
sxm_slice_1ghz_eco,max_delays_ns,1
sxm_slice_1ghz_eco,period_ns,1
sxm_slice_1ghz_eco,power_mw,218.64
sxm_slice_1ghz_eco,setup_slack_ns,0.00997
sxm_slice_1ghz_eco,synth_cells,13022
sxm_slice_1ghz_eco,timed_endpoints,30698
sxm_slice_1ghz_eco,wire_length_um,857664
sxm_slice_eco,bench_busy_cycles,2081
sxm_slice_eco,bench_busy_end_ns,23747
sxm_slice_eco,bench_busy_start_ns,21300.9
sxm_slice_eco,bench_cycles,20330
sxm_slice_eco,bench_permute_latency_cycles,7
sxm_slice_eco,bench_transpose_latency_cycles,20
sxm_slice_eco,bench_vectors_per_cycle,1
sxm_slice_eco,cell_area_um2,4215.63
sxm_slice_eco,core_area_um2,64933.4
sxm_slice_eco,die_area_um2,65551.7
sxm_slice_eco,excepted_endpoints,1460
sxm_slice_eco,exceptions,10
sxm_slice_eco,hold_slack_ns,0.01175
sxm_slice_eco,max_delays_ns,1.176
sxm_slice_eco,period_ns,1.176
sxm_slice_eco,power_mw,185.185
sxm_slice_eco,setup_slack_ns,0.121976
sxm_slice_eco,synth_cells,13021
sxm_slice_eco,timed_endpoints,30698
sxm_slice_eco,wire_length_um,861700
