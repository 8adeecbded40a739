name,figure,value
chimes,bench_bist_cycles,5182
chimes,bench_reintegration_cycles,1050
chimes,bench_release_interval_cycles,1
chimes,bench_release_latency_cycles,5
chimes,cell_area_um2,711707
chimes,core_area_um2,4.21161e+06
chimes,die_area_um2,7.80224e+06
chimes,excepted_endpoints,9285
chimes,exceptions,24
chimes,hold_slack_ns,0.026103
chimes,max_delays_ns,133.021
chimes,multicycles,10
chimes,period_ns,8.5106
chimes,power_mw,44.0512
chimes,setup_slack_ns,0
chimes,synth_cells,32869
chimes,timed_endpoints,72546
chimes,wire_length_um,4.38377e+06
