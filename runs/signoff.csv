name,figure,value
craterellus,bench_cycles,19782
craterellus,bench_latency_cycles,17
craterellus,bench_latency_spread_cycles,0
craterellus,bench_samples_per_cycle,16
craterellus,bench_solve_cycles,1278
craterellus,bench_traffic_end_ns,16723
craterellus,bench_traffic_start_ns,363
craterellus,bench_uncounted_events,0
craterellus,cell_area_um2,7949.85
craterellus,core_area_um2,92717.7
craterellus,die_area_um2,93430.6
craterellus,excepted_endpoints,163
craterellus,exceptions,13
craterellus,hold_slack_ns,-0.009096
craterellus,max_delays_ns,3.7778
craterellus,period_ns,0.8889
craterellus,power_mw,209.956
craterellus,setup_slack_ns,-0.035647
craterellus,synth_cells,50332
craterellus,timed_endpoints,62848
craterellus,wire_length_um,1.04063e+06
lane,bench_cycles,19782
lane,bench_latency_cycles,17
lane,bench_latency_spread_cycles,0
lane,bench_samples_per_cycle,16
lane,bench_solve_cycles,1278
lane,bench_traffic_end_ns,16723
lane,bench_traffic_start_ns,363
lane,bench_uncounted_events,0
lane,cell_area_um2,3689.92
lane,core_area_um2,6432
lane,die_area_um2,6814.11
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.003342
lane,period_ns,0.8889
lane,power_mw,16.9768
lane,setup_slack_ns,0.027826
lane,synth_cells,23880
lane,timed_endpoints,14847
lane,wire_length_um,105186
