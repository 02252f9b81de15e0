name,figure,value
zalau_dce,bench_cycles_per_pixel,1024
zalau_dce,cell_area_um2,9674.37
zalau_dce,core_area_um2,23783.2
zalau_dce,die_area_um2,24468.2
zalau_dce,excepted_endpoints,624
zalau_dce,exceptions,8
zalau_dce,hold_slack_ns,0.004798
zalau_dce,max_delays_ns,0.888889
zalau_dce,period_ns,0.888889
zalau_dce,power_mw,34.8979
zalau_dce,setup_slack_ns,0.013278
zalau_dce,synth_cells,66520
zalau_dce,timed_endpoints,38066
zalau_dce,wire_length_um,311409
