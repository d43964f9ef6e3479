name,figure,value
hagg,bench_sweep_tuples_per_kcycle,1699
hagg,bench_uniform_tuples_per_kcycle,1747
hagg,bench_workload_end_ns,13467
hagg,bench_workload_start_ns,2151
hagg,cell_area_um2,5787.25
hagg,core_area_um2,26926.3
hagg,die_area_um2,82735.1
hagg,excepted_endpoints,472
hagg,exceptions,13
hagg,hold_slack_ns,0.00446
hagg,max_delays_ns,8.943
hagg,period_ns,0.943
hagg,power_mw,339.129
hagg,setup_slack_ns,0.084136
hagg,synth_cells,22878
hagg,timed_endpoints,39219
hagg,wire_length_um,739999
hagg_1200,bench_sweep_tuples_per_kcycle,1699
hagg_1200,bench_uniform_tuples_per_kcycle,1747
hagg_1200,bench_workload_end_ns,11896
hagg_1200,bench_workload_start_ns,1900
hagg_1200,cell_area_um2,6170.72
hagg_1200,core_area_um2,26926.3
hagg_1200,die_area_um2,82735.1
hagg_1200,excepted_endpoints,472
hagg_1200,exceptions,13
hagg_1200,hold_slack_ns,0.006364
hagg_1200,max_delays_ns,8.833
hagg_1200,period_ns,0.833
hagg_1200,power_mw,384.356
hagg_1200,setup_slack_ns,0.031403
hagg_1200,synth_cells,23364
hagg_1200,timed_endpoints,39555
hagg_1200,wire_length_um,723052
hagg_bucket,bench_sweep_tuples_per_kcycle,1699
hagg_bucket,bench_uniform_tuples_per_kcycle,1747
hagg_bucket,bench_workload_end_ns,13467
hagg_bucket,bench_workload_start_ns,2151
hagg_bucket,cell_area_um2,1476.31
hagg_bucket,core_area_um2,8460.48
hagg_bucket,die_area_um2,8660.52
hagg_bucket,excepted_endpoints,0
hagg_bucket,exceptions,2
hagg_bucket,hold_slack_ns,0.004735
hagg_bucket,period_ns,0.943
hagg_bucket,power_mw,64.1342
hagg_bucket,setup_slack_ns,0.207709
hagg_bucket,synth_cells,5994
hagg_bucket,timed_endpoints,11594
hagg_bucket,wire_length_um,112139
hagg_bucket_1200,bench_sweep_tuples_per_kcycle,1699
hagg_bucket_1200,bench_uniform_tuples_per_kcycle,1747
hagg_bucket_1200,bench_workload_end_ns,11896
hagg_bucket_1200,bench_workload_start_ns,1900
hagg_bucket_1200,cell_area_um2,1543.89
hagg_bucket_1200,core_area_um2,8460.48
hagg_bucket_1200,die_area_um2,8660.52
hagg_bucket_1200,excepted_endpoints,0
hagg_bucket_1200,exceptions,2
hagg_bucket_1200,hold_slack_ns,0.006897
hagg_bucket_1200,period_ns,0.833
hagg_bucket_1200,power_mw,72.6003
hagg_bucket_1200,setup_slack_ns,0.076621
hagg_bucket_1200,synth_cells,5994
hagg_bucket_1200,timed_endpoints,11630
hagg_bucket_1200,wire_length_um,115648
hagg_eco1,bench_sweep_tuples_per_kcycle,1699
hagg_eco1,bench_uniform_tuples_per_kcycle,1747
hagg_eco1,bench_workload_end_ns,13467
hagg_eco1,bench_workload_start_ns,2151
hagg_eco1,cell_area_um2,5854.28
hagg_eco1,core_area_um2,26926.3
hagg_eco1,die_area_um2,82735.1
hagg_eco1,excepted_endpoints,476
hagg_eco1,exceptions,13
hagg_eco1,hold_slack_ns,0.004445
hagg_eco1,max_delays_ns,8.943
hagg_eco1,period_ns,0.943
hagg_eco1,power_mw,339.216
hagg_eco1,setup_slack_ns,0.03039
hagg_eco1,synth_cells,23293
hagg_eco1,timed_endpoints,39477
hagg_eco1,wire_length_um,754650
hagg_eco2,bench_sweep_tuples_per_kcycle,1699
hagg_eco2,bench_uniform_tuples_per_kcycle,1747
hagg_eco2,bench_workload_end_ns,11896
hagg_eco2,bench_workload_start_ns,1900
hagg_eco2,cell_area_um2,6170.72
hagg_eco2,core_area_um2,26926.3
hagg_eco2,die_area_um2,82735.1
hagg_eco2,excepted_endpoints,476
hagg_eco2,exceptions,13
hagg_eco2,hold_slack_ns,0.006364
hagg_eco2,max_delays_ns,8.833
hagg_eco2,period_ns,0.833
hagg_eco2,power_mw,384.357
hagg_eco2,setup_slack_ns,0.032136
hagg_eco2,synth_cells,23428
hagg_eco2,timed_endpoints,39557
hagg_eco2,wire_length_um,723450
hagg_eco3,bench_sweep_tuples_per_kcycle,1699
hagg_eco3,bench_uniform_tuples_per_kcycle,1747
hagg_eco3,bench_workload_end_ns,13467
hagg_eco3,bench_workload_start_ns,2151
hagg_eco3,cell_area_um2,5855.61
hagg_eco3,core_area_um2,26926.3
hagg_eco3,die_area_um2,82735.1
hagg_eco3,excepted_endpoints,482
hagg_eco3,exceptions,15
hagg_eco3,hold_slack_ns,0.004445
hagg_eco3,max_delays_ns,11.719
hagg_eco3,period_ns,0.943
hagg_eco3,power_mw,339.221
hagg_eco3,setup_slack_ns,0.030389
hagg_eco3,synth_cells,23283
hagg_eco3,timed_endpoints,39481
hagg_eco3,wire_length_um,754898
hagg_eco3_1200,bench_sweep_tuples_per_kcycle,1699
hagg_eco3_1200,bench_uniform_tuples_per_kcycle,1747
hagg_eco3_1200,bench_workload_end_ns,11896
hagg_eco3_1200,bench_workload_start_ns,1900
hagg_eco3_1200,cell_area_um2,6170.72
hagg_eco3_1200,core_area_um2,26926.3
hagg_eco3_1200,die_area_um2,82735.1
hagg_eco3_1200,excepted_endpoints,482
hagg_eco3_1200,exceptions,15
hagg_eco3_1200,hold_slack_ns,0.006363
hagg_eco3_1200,max_delays_ns,11.389
hagg_eco3_1200,period_ns,0.833
hagg_eco3_1200,power_mw,384.36
hagg_eco3_1200,setup_slack_ns,0.031167
hagg_eco3_1200,synth_cells,23300
hagg_eco3_1200,timed_endpoints,39559
hagg_eco3_1200,wire_length_um,723791
