name,figure,value
chimes,bench_bist_cycles,5182
chimes,bench_reintegration_cycles,1050
chimes,bench_release_interval_cycles,1
chimes,bench_release_latency_cycles,5
chimes,cell_area_um2,746372
chimes,core_area_um2,4.21161e+06
chimes,die_area_um2,7.80224e+06
chimes,excepted_endpoints,9285
chimes,exceptions,26
chimes,hold_slack_ns,0.045594
chimes,max_delays_ns,167.064
chimes,multicycles,10
chimes,period_ns,8.5106
chimes,power_mw,45.0832
chimes,setup_slack_ns,0.134538
chimes,synth_cells,32950
chimes,timed_endpoints,73071
chimes,wire_length_um,4.38409e+06
