name,figure,value
fdl,bench_activity_from_ns,1.10934e+06
fdl,bench_activity_to_ns,3.70563e+06
fdl,bench_latency_cycles,17
fdl,bench_step_cycles,520
fdl,cell_area_um2,1.42602e+06
fdl,core_area_um2,4.50496e+06
fdl,die_area_um2,4.57023e+06
fdl,excepted_endpoints,26916
fdl,exceptions,18
fdl,hold_slack_ns,0.098597
fdl,max_delays_ns,67.8125
fdl,period_ns,7.8125
fdl,power_mw,99.6535
fdl,setup_slack_ns,0.172252
fdl,synth_cells,81293
fdl,timed_endpoints,46982
fdl,wire_length_um,5.34062e+06
fdl_eco,bench_activity_from_ns,1.10934e+06
fdl_eco,bench_activity_to_ns,3.70563e+06
fdl_eco,bench_latency_cycles,17
fdl_eco,bench_step_cycles,520
fdl_eco,cell_area_um2,1.43036e+06
fdl_eco,core_area_um2,4.50496e+06
fdl_eco,die_area_um2,4.57023e+06
fdl_eco,eco_changed_pct,0.747614
fdl_eco,excepted_endpoints,26916
fdl_eco,exceptions,18
fdl_eco,hold_slack_ns,0.094345
fdl_eco,max_delays_ns,67.8125
fdl_eco,period_ns,7.8125
fdl_eco,power_mw,99.6476
fdl_eco,setup_slack_ns,0.110775
fdl_eco,synth_cells,81293
fdl_eco,timed_endpoints,46982
fdl_eco,wire_length_um,5.31948e+06
fdl_g3,bench_activity_from_ns,1.10825e+06
fdl_g3,bench_activity_to_ns,3.18531e+06
fdl_g3,bench_latency_cycles,16
fdl_g3,bench_step_cycles,352
fdl_g3,cell_area_um2,1.97326e+06
fdl_g3,core_area_um2,5.79984e+06
fdl_g3,die_area_um2,5.87387e+06
fdl_g3,excepted_endpoints,37137
fdl_g3,exceptions,18
fdl_g3,hold_slack_ns,0.065857
fdl_g3,max_delays_ns,67.8125
fdl_g3,period_ns,7.8125
fdl_g3,power_mw,105.827
fdl_g3,setup_slack_ns,0.42037
fdl_g3,synth_cells,109876
fdl_g3,timed_endpoints,64065
fdl_g3,wire_length_um,7.19655e+06
fdl_lp,bench_activity_from_ns,1.10956e+06
fdl_lp,bench_activity_to_ns,3.70585e+06
fdl_lp,bench_latency_cycles,17
fdl_lp,bench_step_cycles,520
fdl_lp,cell_area_um2,1.4115e+06
fdl_lp,core_area_um2,4.50496e+06
fdl_lp,die_area_um2,4.57023e+06
fdl_lp,excepted_endpoints,27429
fdl_lp,exceptions,18
fdl_lp,hold_slack_ns,0.088985
fdl_lp,max_delays_ns,67.8125
fdl_lp,period_ns,7.8125
fdl_lp,power_mw,89.4907
fdl_lp,setup_slack_ns,0.195902
fdl_lp,synth_cells,76007
fdl_lp,timed_endpoints,47559
fdl_lp,wire_length_um,5.61509e+06
fdl_rev2,bench_activity_from_ns,1.10956e+06
fdl_rev2,bench_activity_to_ns,3.70585e+06
fdl_rev2,bench_latency_cycles,17
fdl_rev2,bench_step_cycles,520
fdl_rev2,cell_area_um2,1.43326e+06
fdl_rev2,core_area_um2,4.50496e+06
fdl_rev2,die_area_um2,4.57023e+06
fdl_rev2,excepted_endpoints,26964
fdl_rev2,exceptions,18
fdl_rev2,hold_slack_ns,0.093552
fdl_rev2,max_delays_ns,67.8125
fdl_rev2,period_ns,7.8125
fdl_rev2,power_mw,99.8998
fdl_rev2,rev2_changed_pct,0.206784
fdl_rev2,setup_slack_ns,0.099632
fdl_rev2,synth_cells,81295
fdl_rev2,timed_endpoints,47094
fdl_rev2,wire_length_um,5.34832e+06
