name,figure,value
fdl,bench_activity_from_ns,1.10934e+06
fdl,bench_activity_to_ns,3.70563e+06
fdl,bench_latency_cycles,17
fdl,bench_step_cycles,520
fdl,cell_area_um2,1.41682e+06
fdl,core_area_um2,4.50496e+06
fdl,die_area_um2,4.57023e+06
fdl,excepted_endpoints,312
fdl,exceptions,17
fdl,hold_slack_ns,0.133
fdl,max_delays_ns,27.8125
fdl,period_ns,7.8125
fdl,power_mw,91.7321
fdl,setup_slack_ns,0.236532
fdl,synth_cells,81293
fdl,timed_endpoints,37300
fdl,wire_length_um,5.281e+06
