name,figure,value
chimes,bench_bist_cycles,5182
chimes,bench_reintegration_cycles,1050
chimes,bench_release_interval_cycles,1
chimes,bench_release_latency_cycles,5
chimes,cell_area_um2,750770
chimes,core_area_um2,4.21161e+06
chimes,die_area_um2,7.80224e+06
chimes,excepted_endpoints,9293
chimes,exceptions,27
chimes,hold_slack_ns,0.045502
chimes,max_delays_ns,167.064
chimes,multicycles,10
chimes,period_ns,8.5106
chimes,power_mw,43.7199
chimes,setup_slack_ns,-3.49247
chimes,synth_cells,32780
chimes,timed_endpoints,78269
chimes,wire_length_um,4.30981e+06
chimes_eco1,bench_bist_cycles,5182
chimes_eco1,bench_reintegration_cycles,1050
chimes_eco1,bench_release_interval_cycles,1
chimes_eco1,bench_release_latency_cycles,5
chimes_eco1,cell_area_um2,756258
chimes_eco1,core_area_um2,4.21161e+06
chimes_eco1,die_area_um2,7.80224e+06
chimes_eco1,excepted_endpoints,9287
chimes_eco1,exceptions,26
chimes_eco1,hold_slack_ns,0.031165
chimes_eco1,max_delays_ns,167.064
chimes_eco1,multicycles,10
chimes_eco1,period_ns,8.5106
chimes_eco1,power_mw,44.3667
chimes_eco1,setup_slack_ns,0.111025
chimes_eco1,synth_cells,33262
chimes_eco1,timed_endpoints,73080
chimes_eco1,wire_length_um,4.42513e+06
