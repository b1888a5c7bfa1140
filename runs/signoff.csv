name,figure,value
cfr,bench_input_duty_ppm,925074
cfr,bench_latency_samples,206
cfr,bench_throughput_ppm,1e+06
cfr,cell_area_um2,9703.98
cfr,core_area_um2,18958.7
cfr,die_area_um2,19712.2
cfr,excepted_endpoints,14544
cfr,exceptions,7
cfr,hold_slack_ns,0.009049
cfr,max_delays_ns,10.941
cfr,period_ns,0.941
cfr,power_mw,46.3671
cfr,setup_slack_ns,0.009159
cfr,synth_cells,59956
cfr,timed_endpoints,35904
cfr,wire_length_um,328701
