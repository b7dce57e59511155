name,figure,value
im2c,bench_cycles_per_sample,11.719
im2c,bench_latency_cycles,2941
im2c,bench_suppression_db,31.438
im2c,cell_area_um2,759435
im2c,core_area_um2,5.55693e+06
im2c,die_area_um2,5.65735e+06
im2c,excepted_endpoints,196
im2c,exceptions,14
im2c,hold_slack_ns,0.006008
im2c,max_delays_ns,11.111
im2c,multicycles,-1
im2c,period_ns,11.111
im2c,power_mw,142.723
im2c,setup_slack_ns,0.031981
im2c,synth_cells,71999
im2c,timed_endpoints,58268
im2c,wire_length_um,3.73295e+06
im2c_eco1,bench_cycles_per_sample,11.719
im2c_eco1,bench_latency_cycles,2941
im2c_eco1,bench_suppression_db,31.438
im2c_eco1,cell_area_um2,767713
im2c_eco1,core_area_um2,5.55693e+06
im2c_eco1,die_area_um2,5.65735e+06
im2c_eco1,excepted_endpoints,196
im2c_eco1,exceptions,14
im2c_eco1,hold_slack_ns,0.066849
im2c_eco1,max_delays_ns,11.111
im2c_eco1,multicycles,-1
im2c_eco1,period_ns,11.111
im2c_eco1,power_mw,171.302
im2c_eco1,setup_slack_ns,0.089831
im2c_eco1,synth_cells,71559
im2c_eco1,timed_endpoints,56949
im2c_eco1,wire_length_um,3.79718e+06
