name,figure,value
cfr,bench_input_duty_ppm,925074
cfr,bench_latency_samples,206
cfr,bench_throughput_ppm,1e+06
cfr,cell_area_um2,9607.93
cfr,core_area_um2,18958.7
cfr,die_area_um2,19712.2
cfr,excepted_endpoints,14562
cfr,exceptions,11
cfr,hold_slack_ns,0.005245
cfr,latency_spread_samples,0
cfr,max_delays_ns,10.941
cfr,period_ns,0.941
cfr,power_mw,46.2535
cfr,setup_slack_ns,0.014888
cfr,synth_cells,60144
cfr,timed_endpoints,35929
cfr,wire_length_um,322024
