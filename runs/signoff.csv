name,figure,value
bpu-base,bench_cycles,15698
bpu-base,bench_fetch_rate_pct,59
bpu-base,bench_idle_end_ns,4396
bpu-base,bench_idle_start_ns,1896
bpu-base,bench_lost_cycles,0
bpu-base,bench_redirect_latency_cycles,3
bpu-base,cell_area_um2,8325.84
bpu-base,core_area_um2,26942.4
bpu-base,die_area_um2,28471.1
bpu-base,excepted_endpoints,364
bpu-base,exceptions,11
bpu-base,hold_slack_ns,-0.071277
bpu-base,max_delays_ns,16.25
bpu-base,period_ns,1.25
bpu-base,power_mw,76.9047
bpu-base,setup_slack_ns,-0.158222
bpu-base,synth_cells,46864
bpu-base,timed_endpoints,31836
bpu-base,wire_length_um,818724
