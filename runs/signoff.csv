name,figure,value
dmu,bench_latency_cycles,48
dmu,bench_pixels_per_cycle,1
dmu,cell_area_um2,8812.78
dmu,core_area_um2,43689
dmu,die_area_um2,45814.7
dmu,excepted_endpoints,4
dmu,exceptions,6
dmu,hold_slack_ns,0.000684
dmu,max_delays_ns,0.8418
dmu,period_ns,0.8418
dmu,power_mw,81.5203
dmu,setup_slack_ns,0.003245
dmu,synth_cells,49257
dmu,timed_endpoints,46154
dmu,wire_length_um,660873
dmu_vt,bench_latency_cycles,48
dmu_vt,bench_pixels_per_cycle,1
dmu_vt,cell_area_um2,8812.78
dmu_vt,core_area_um2,43689
dmu_vt,die_area_um2,45814.7
dmu_vt,excepted_endpoints,4
dmu_vt,exceptions,6
dmu_vt,hold_slack_ns,0.000684
dmu_vt,max_delays_ns,0.8418
dmu_vt,period_ns,0.8418
dmu_vt,power_mw,81.2494
dmu_vt,setup_slack_ns,0.003305
dmu_vt,synth_cells,49257
dmu_vt,timed_endpoints,46154
dmu_vt,vt_eco_leakage_mw,0.918804
dmu_vt,wire_length_um,660873
