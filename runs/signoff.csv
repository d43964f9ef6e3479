name,figure,value
hagg,bench_sweep_tuples_per_kcycle,1699
hagg,bench_uniform_tuples_per_kcycle,1747
hagg,bench_workload_end_ns,13467
hagg,bench_workload_start_ns,2151
hagg,cell_area_um2,6169.6
hagg,core_area_um2,28794.9
hagg,die_area_um2,88465.4
hagg,excepted_endpoints,472
hagg,exceptions,13
hagg,hold_slack_ns,0.00503
hagg,max_delays_ns,8.943
hagg,period_ns,0.943
hagg,power_mw,340.591
hagg,setup_slack_ns,0.025934
hagg,synth_cells,22827
hagg,timed_endpoints,39219
hagg,wire_length_um,778524
hagg_bucket,bench_sweep_tuples_per_kcycle,1699
hagg_bucket,bench_uniform_tuples_per_kcycle,1747
hagg_bucket,bench_workload_end_ns,13467
hagg_bucket,bench_workload_start_ns,2151
hagg_bucket,cell_area_um2,1617.61
hagg_bucket,core_area_um2,8783.69
hagg_bucket,die_area_um2,8987.7
hagg_bucket,excepted_endpoints,0
hagg_bucket,exceptions,2
hagg_bucket,hold_slack_ns,0.008464
hagg_bucket,period_ns,0.943
hagg_bucket,power_mw,64.2771
hagg_bucket,setup_slack_ns,0.138802
hagg_bucket,synth_cells,6504
hagg_bucket,timed_endpoints,12876
hagg_bucket,wire_length_um,119546
