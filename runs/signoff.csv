name,figure,value
timc,adapt_block_budget,8569
timc,bench_adapt_block_cycles,10617
timc,bench_cycles,35129
timc,bench_full_load_from_ns,144
timc,bench_full_load_to_ns,31107.9
timc,bench_idle_from_ns,1746.9
timc,bench_idle_to_ns,12414.9
timc,bench_latency_cycles,6
timc,bench_partial_load_from_ns,1729.1
timc,bench_partial_load_to_ns,12397.1
timc,bench_samples_per_cycle,8
timc,bench_taps_per_phase,4
timc,cell_area_um2,7732.02
timc,core_area_um2,22404.2
timc,die_area_um2,23278.5
timc,excepted_endpoints,292
timc,exceptions,14
timc,hold_slack_ns,0.003236
timc,max_delays_ns,0.889
timc,period_ns,0.889
timc,power_mw,41.4282
timc,setup_slack_ns,0.006484
timc,synth_cells,49463
timc,timed_endpoints,25524
timc,wire_length_um,302010
timc_eco,adapt_block_budget,8569
timc_eco,bench_adapt_block_cycles,10617
timc_eco,bench_cycles,35129
timc_eco,bench_full_load_from_ns,144
timc_eco,bench_full_load_to_ns,31107.9
timc_eco,bench_idle_from_ns,1746.9
timc_eco,bench_idle_to_ns,12414.9
timc_eco,bench_latency_cycles,6
timc_eco,bench_partial_load_from_ns,1729.1
timc_eco,bench_partial_load_to_ns,12397.1
timc_eco,bench_samples_per_cycle,8
timc_eco,bench_taps_per_phase,4
timc_eco,cell_area_um2,7732.61
timc_eco,core_area_um2,22404.2
timc_eco,die_area_um2,23278.5
timc_eco,excepted_endpoints,292
timc_eco,exceptions,14
timc_eco,hold_slack_ns,0.003236
timc_eco,max_delays_ns,0.889
timc_eco,period_ns,0.889
timc_eco,power_mw,41.4283
timc_eco,setup_slack_ns,0.006585
timc_eco,synth_cells,49469
timc_eco,timed_endpoints,25524
timc_eco,wire_length_um,302044
