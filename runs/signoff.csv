name,figure,value
bpu-base,bench_cycles,15698
bpu-base,bench_fetch_rate_pct,61
bpu-base,bench_idle_end_ns,4391
bpu-base,bench_idle_start_ns,1891
bpu-base,bench_lost_cycles,0
bpu-base,bench_redirect_latency_cycles,3
bpu-base,cell_area_um2,8363.46708
bpu-base,core_area_um2,27252.207
bpu-base,die_area_um2,28792.55484
bpu-base,excepted_endpoints,348
bpu-base,exceptions,8
bpu-base,hold_slack_ns,-0.065293
bpu-base,max_delays_ns,1.25
bpu-base,period_ns,1.25
bpu-base,power_mw,79.09743998697368
bpu-base,setup_slack_ns,-0.107715
bpu-base,synth_cells,48204
bpu-base,timed_endpoints,31864
bpu-base,wire_length_um,870429.617
bpu-short,bench_cycles,15698
bpu-short,bench_fetch_rate_pct,61
bpu-short,bench_idle_end_ns,4391
bpu-short,bench_idle_start_ns,1891
bpu-short,bench_lost_cycles,0
bpu-short,bench_redirect_latency_cycles,3
bpu-short,cell_area_um2,8367.6807
bpu-short,core_area_um2,26097.99588
bpu-short,die_area_um2,27617.34852
bpu-short,excepted_endpoints,348
bpu-short,exceptions,8
bpu-short,hold_slack_ns,-0.082665
bpu-short,max_delays_ns,1.25
bpu-short,period_ns,1.25
bpu-short,power_mw,79.49545277947504
bpu-short,setup_slack_ns,-0.185369
bpu-short,synth_cells,48204
bpu-short,timed_endpoints,31860
bpu-short,wire_length_um,925110.671
