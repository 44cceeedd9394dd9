name,figure,value
rmu_slice,bench_hit_latency_cycles,8
rmu_slice,bench_lookups_per_cycle,2
rmu_slice,cell_area_um2,2416.33
rmu_slice,core_area_um2,15337.8
rmu_slice,die_area_um2,15752.7
rmu_slice,excepted_endpoints,0
rmu_slice,exceptions,4
rmu_slice,hold_slack_ns,0.00625
rmu_slice,period_ns,1
rmu_slice,power_mw,55.473
rmu_slice,setup_slack_ns,0.017776
rmu_slice,synth_cells,13997
rmu_slice,timed_endpoints,11326
rmu_slice,wire_length_um,122664
rmu_slice_b0,bench_hit_latency_cycles,8
rmu_slice_b0,bench_lookups_per_cycle,2
rmu_slice_b0,cell_area_um2,2432.28
rmu_slice_b0,core_area_um2,15337.8
rmu_slice_b0,die_area_um2,15752.7
rmu_slice_b0,excepted_endpoints,0
rmu_slice_b0,exceptions,4
rmu_slice_b0,hold_slack_ns,0.004485
rmu_slice_b0,period_ns,1
rmu_slice_b0,power_mw,55.4952
rmu_slice_b0,setup_slack_ns,0.012012
rmu_slice_b0,synth_cells,13997
rmu_slice_b0,timed_endpoints,11326
rmu_slice_b0,wire_length_um,123101
rmu_top,bench_hit_latency_cycles,8
rmu_top,bench_lookups_per_cycle,2
rmu_top,cell_area_um2,9393.72
rmu_top,core_area_um2,146175
rmu_top,die_area_um2,147518
rmu_top,excepted_endpoints,4
rmu_top,exceptions,8
rmu_top,hold_slack_ns,0.004505
rmu_top,max_delays_ns,1
rmu_top,period_ns,1
rmu_top,power_mw,275.44
rmu_top,setup_slack_ns,0.013267
rmu_top,synth_cells,35926
rmu_top,timed_endpoints,50691
rmu_top,wire_length_um,679870
rmu_top_b0,bench_hit_latency_cycles,8
rmu_top_b0,bench_lookups_per_cycle,2
rmu_top_b0,cell_area_um2,9469.77
rmu_top_b0,core_area_um2,146175
rmu_top_b0,die_area_um2,147518
rmu_top_b0,excepted_endpoints,4
rmu_top_b0,exceptions,8
rmu_top_b0,hold_slack_ns,0.000102
rmu_top_b0,max_delays_ns,1
rmu_top_b0,period_ns,1
rmu_top_b0,power_mw,275.58
rmu_top_b0,setup_slack_ns,0.003427
rmu_top_b0,synth_cells,35926
rmu_top_b0,timed_endpoints,50691
rmu_top_b0,wire_length_um,679378
rmu_walker,bench_hit_latency_cycles,8
rmu_walker,bench_lookups_per_cycle,2
rmu_walker,cell_area_um2,3498.98
rmu_walker,core_area_um2,9177.26
rmu_walker,die_area_um2,9490.36
rmu_walker,excepted_endpoints,0
rmu_walker,exceptions,4
rmu_walker,hold_slack_ns,0.005291
rmu_walker,period_ns,1
rmu_walker,power_mw,19.859
rmu_walker,setup_slack_ns,0.051977
rmu_walker,synth_cells,16947
rmu_walker,timed_endpoints,15298
rmu_walker,wire_length_um,184135
rmu_walker_b0,bench_hit_latency_cycles,8
rmu_walker_b0,bench_lookups_per_cycle,2
rmu_walker_b0,cell_area_um2,3508.25
rmu_walker_b0,core_area_um2,9177.26
rmu_walker_b0,die_area_um2,9490.36
rmu_walker_b0,excepted_endpoints,0
rmu_walker_b0,exceptions,4
rmu_walker_b0,hold_slack_ns,0.001531
rmu_walker_b0,period_ns,1
rmu_walker_b0,power_mw,19.8622
rmu_walker_b0,setup_slack_ns,0.052505
rmu_walker_b0,synth_cells,16947
rmu_walker_b0,timed_endpoints,15298
rmu_walker_b0,wire_length_um,184648
