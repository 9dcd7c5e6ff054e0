name,figure,value
timc,adapt_block_budget,8569
timc,bench_adapt_block_cycles,10617
timc,bench_cycles,35129
timc,bench_full_load_from_ns,155.6
timc,bench_full_load_to_ns,31107.9
timc,bench_idle_from_ns,1746.9
timc,bench_idle_to_ns,12414.9
timc,bench_latency_cycles,6
timc,bench_partial_load_from_ns,1729.1
timc,bench_partial_load_to_ns,12397.1
timc,bench_samples_per_cycle,8
timc,bench_taps_per_phase,4
timc,cell_area_um2,7554.92
timc,core_area_um2,22404.2
timc,die_area_um2,23278.5
timc,excepted_endpoints,563
timc,exceptions,15
timc,hold_slack_ns,0.006604
timc,max_delays_ns,0.889
timc,period_ns,0.889
timc,power_mw,40.4897
timc,setup_slack_ns,0.006997
timc,synth_cells,48873
timc,timed_endpoints,25775
timc,wire_length_um,326878
