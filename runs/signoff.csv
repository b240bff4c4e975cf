name,figure,value
dmu,bench_latency_cycles,48
dmu,bench_pixels_per_cycle,1
dmu,cell_area_um2,8775.53
dmu,core_area_um2,43689
dmu,die_area_um2,45814.7
dmu,excepted_endpoints,8
dmu,exceptions,10
dmu,hold_slack_ns,0.001022
dmu,max_delays_ns,2.5254
dmu,period_ns,0.8418
dmu,power_mw,81.1002
dmu,setup_slack_ns,0.003402
dmu,synth_cells,48749
dmu,timed_endpoints,46146
dmu,wire_length_um,667282
