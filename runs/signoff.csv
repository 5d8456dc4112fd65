name,figure,value
fbc,band_latency_margin_q,31.7143
fbc,band_latency_spread_q,0
fbc,bench_band_latency_p16_q,70
fbc,bench_band_latency_p1_q,34
fbc,bench_band_latency_p32_q,106
fbc,bench_band_latency_p57_q,162
fbc,bench_band_latency_p5_q,44
fbc,bench_band_latency_q,178
fbc,bench_engines,7
fbc,bench_gpixel_per_s,7.879
fbc,cell_area_um2,17154.2
fbc,core_area_um2,49196.2
fbc,die_area_um2,50172.8
fbc,excepted_endpoints,2654
fbc,exceptions,8
fbc,gpixel_per_s_per_engine,1.12557
fbc,hold_slack_ns,0.005212
fbc,max_delays_ns,5.9
fbc,period_ns,0.9
fbc,power_mw,75.8248
fbc,setup_slack_ns,0.045929
fbc,synth_cells,73692
fbc,timed_endpoints,129609
fbc,wire_length_um,1.1362e+06
