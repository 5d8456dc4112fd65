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
fbc8,band_latency_margin_q,33
fbc8,band_latency_spread_q,0
fbc8,bench_band_latency_p16_q,65
fbc8,bench_band_latency_p1_q,35
fbc8,bench_band_latency_p32_q,97
fbc8,bench_band_latency_p57_q,147
fbc8,bench_band_latency_p5_q,43
fbc8,bench_band_latency_q,161
fbc8,bench_engines,8
fbc8,bench_ff_behind,21
fbc8,bench_ff_expected,1
fbc8,bench_ff_held,4
fbc8,bench_ff_restarts,4
fbc8,bench_ff_tiles,1
fbc8,bench_gpixel_per_s,8.889
fbc8,cell_area_um2,19097.2
fbc8,core_area_um2,51738.7
fbc8,die_area_um2,52739.9
fbc8,excepted_endpoints,2972
fbc8,exceptions,8
fbc8,gpixel_per_s_per_engine,1.11112
fbc8,hold_slack_ns,0.005127
fbc8,max_delays_ns,5.9
fbc8,period_ns,0.9
fbc8,power_mw,78.98
fbc8,setup_slack_ns,0.0427
fbc8,synth_cells,82257
fbc8,timed_endpoints,144361
fbc8,wire_length_um,1.17831e+06
fbc8_1250,band_latency_margin_q,33
fbc8_1250,band_latency_spread_q,0
fbc8_1250,bench_band_latency_p16_q,65
fbc8_1250,bench_band_latency_p1_q,35
fbc8_1250,bench_band_latency_p32_q,97
fbc8_1250,bench_band_latency_p57_q,147
fbc8_1250,bench_band_latency_p5_q,43
fbc8_1250,bench_band_latency_q,161
fbc8_1250,bench_engines,8
fbc8_1250,bench_ff_behind,21
fbc8_1250,bench_ff_expected,1
fbc8_1250,bench_ff_held,4
fbc8_1250,bench_ff_restarts,4
fbc8_1250,bench_ff_tiles,1
fbc8_1250,bench_gpixel_per_s,10
fbc8_1250,cell_area_um2,19292.3
fbc8_1250,core_area_um2,51738.7
fbc8_1250,die_area_um2,52739.9
fbc8_1250,excepted_endpoints,2972
fbc8_1250,exceptions,8
fbc8_1250,gpixel_per_s_per_engine,1.25
fbc8_1250,hold_slack_ns,0.004677
fbc8_1250,max_delays_ns,5.8
fbc8_1250,period_ns,0.8
fbc8_1250,power_mw,90.2994
fbc8_1250,setup_slack_ns,0.024642
fbc8_1250,synth_cells,82257
fbc8_1250,timed_endpoints,144525
fbc8_1250,wire_length_um,1.16237e+06
fbc8_1250_eco2,band_latency_margin_q,33
fbc8_1250_eco2,band_latency_spread_q,0
fbc8_1250_eco2,bench_band_latency_p16_q,65
fbc8_1250_eco2,bench_band_latency_p1_q,35
fbc8_1250_eco2,bench_band_latency_p32_q,97
fbc8_1250_eco2,bench_band_latency_p57_q,147
fbc8_1250_eco2,bench_band_latency_p5_q,43
fbc8_1250_eco2,bench_band_latency_q,161
fbc8_1250_eco2,bench_engines,8
fbc8_1250_eco2,bench_ff_behind,21
fbc8_1250_eco2,bench_ff_expected,1
fbc8_1250_eco2,bench_ff_held,4
fbc8_1250_eco2,bench_ff_restarts,4
fbc8_1250_eco2,bench_ff_tiles,1
fbc8_1250_eco2,bench_gpixel_per_s,10
fbc8_1250_eco2,cell_area_um2,19292.3
fbc8_1250_eco2,core_area_um2,51738.7
fbc8_1250_eco2,die_area_um2,52739.9
fbc8_1250_eco2,excepted_endpoints,2972
fbc8_1250_eco2,exceptions,8
fbc8_1250_eco2,gpixel_per_s_per_engine,1.25
fbc8_1250_eco2,hold_slack_ns,0.004677
fbc8_1250_eco2,max_delays_ns,5.8
fbc8_1250_eco2,period_ns,0.8
fbc8_1250_eco2,power_mw,90.3001
fbc8_1250_eco2,setup_slack_ns,0.024642
fbc8_1250_eco2,synth_cells,85213
fbc8_1250_eco2,timed_endpoints,144525
fbc8_1250_eco2,wire_length_um,1.16256e+06
fbc_eco1,band_latency_margin_q,31.7143
fbc_eco1,band_latency_spread_q,0
fbc_eco1,bench_band_latency_p16_q,70
fbc_eco1,bench_band_latency_p1_q,34
fbc_eco1,bench_band_latency_p32_q,106
fbc_eco1,bench_band_latency_p57_q,162
fbc_eco1,bench_band_latency_p5_q,44
fbc_eco1,bench_band_latency_q,178
fbc_eco1,bench_engines,7
fbc_eco1,bench_ff_behind,21
fbc_eco1,bench_ff_expected,1
fbc_eco1,bench_ff_held,4
fbc_eco1,bench_ff_restarts,4
fbc_eco1,bench_ff_tiles,1
fbc_eco1,bench_gpixel_per_s,7.879
fbc_eco1,cell_area_um2,17167.4
fbc_eco1,core_area_um2,49196.2
fbc_eco1,die_area_um2,50172.8
fbc_eco1,excepted_endpoints,2658
fbc_eco1,exceptions,8
fbc_eco1,gpixel_per_s_per_engine,1.12557
fbc_eco1,hold_slack_ns,0.005212
fbc_eco1,max_delays_ns,5.9
fbc_eco1,period_ns,0.9
fbc_eco1,power_mw,75.8479
fbc_eco1,setup_slack_ns,0.045928
fbc_eco1,synth_cells,73794
fbc_eco1,timed_endpoints,129686
fbc_eco1,wire_length_um,1.13797e+06
