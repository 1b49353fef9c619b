name,figure,value
tench_rld,bench_full_end_ns,38505
tench_rld,bench_full_start_ns,8335
tench_rld,bench_idle_end_ns,68746
tench_rld,bench_idle_start_ns,63746
tench_rld,bench_latency_cycles,5104
tench_rld,bench_pass_cycles,25
tench_rld,bench_point_cycles,4311
tench_rld,bench_rated_end_ns,63531
tench_rld,bench_rated_start_ns,43531
tench_rld,cell_area_um2,9390.56
tench_rld,core_area_um2,24801.4
tench_rld,die_area_um2,26189.6
tench_rld,excepted_endpoints,0
tench_rld,exceptions,3
tench_rld,hold_slack_ns,0.001061
tench_rld,period_ns,1
tench_rld,power_mw,29.9978
tench_rld,setup_slack_ns,0.051677
tench_rld,synth_cells,66550
tench_rld,timed_endpoints,37072
tench_rld,wire_length_um,290639
tench_rld_leakage,bench_full_end_ns,38505
tench_rld_leakage,bench_full_start_ns,8335
tench_rld_leakage,bench_idle_end_ns,68746
tench_rld_leakage,bench_idle_start_ns,63746
tench_rld_leakage,bench_latency_cycles,5104
tench_rld_leakage,bench_pass_cycles,25
tench_rld_leakage,bench_point_cycles,4311
tench_rld_leakage,bench_rated_end_ns,63531
tench_rld_leakage,bench_rated_start_ns,43531
tench_rld_leakage,cell_area_um2,9390.56
tench_rld_leakage,core_area_um2,24801.4
tench_rld_leakage,die_area_um2,26189.6
tench_rld_leakage,excepted_endpoints,0
tench_rld_leakage,exceptions,3
tench_rld_leakage,hold_slack_ns,0.007751
tench_rld_leakage,period_ns,1
tench_rld_leakage,power_mw,28.8883
tench_rld_leakage,setup_slack_ns,0.024755
tench_rld_leakage,synth_cells,66550
tench_rld_leakage,timed_endpoints,37072
tench_rld_leakage,wire_length_um,290639
