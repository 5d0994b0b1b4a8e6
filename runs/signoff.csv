name,figure,value
porrima,bench_cycles,6265
porrima,bench_elem8_1_line_cycles_per_line,1
porrima,bench_elem8_2_line_cycles_per_line,2
porrima,bench_hit_cycles_per_line,2
porrima,bench_hit_latency_cycles,9
porrima,bench_repeat_cycles_per_line,2
porrima,bench_sliding_cycles_per_line,2
porrima,cell_area_um2,9184.92
porrima,core_area_um2,31728.4
porrima,die_area_um2,33319.4
porrima,excepted_endpoints,4
porrima,exceptions,9
porrima,hold_slack_ns,0.007565
porrima,max_delays_ns,3.75
porrima,period_ns,1.25
porrima,power_mw,54.888
porrima,setup_slack_ns,0.052651
porrima,synth_cells,46251
porrima,timed_endpoints,46680
porrima,wire_length_um,771200
porrima_900,bench_cycles,6265
porrima_900,bench_elem8_1_line_cycles_per_line,1
porrima_900,bench_elem8_2_line_cycles_per_line,2
porrima_900,bench_hit_cycles_per_line,2
porrima_900,bench_hit_latency_cycles,9
porrima_900,bench_repeat_cycles_per_line,2
porrima_900,bench_sliding_cycles_per_line,2
porrima_900,cell_area_um2,9411.35
porrima_900,core_area_um2,31728.4
porrima_900,die_area_um2,33319.4
porrima_900,excepted_endpoints,4
porrima_900,exceptions,9
porrima_900,hold_slack_ns,0.0066
porrima_900,max_delays_ns,3.333
porrima_900,period_ns,1.111
porrima_900,power_mw,62.3115
porrima_900,setup_slack_ns,0.049678
porrima_900,synth_cells,46559
porrima_900,timed_endpoints,46680
porrima_900,wire_length_um,839264
