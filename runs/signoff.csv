name,figure,value
zalau_dce,bench_cycles_per_pixel,1024
zalau_dce,cell_area_um2,9712.95
zalau_dce,core_area_um2,23783.2
zalau_dce,die_area_um2,24468.2
zalau_dce,excepted_endpoints,624
zalau_dce,exceptions,8
zalau_dce,hold_slack_ns,0.004801
zalau_dce,max_delays_ns,0.888889
zalau_dce,period_ns,0.888889
zalau_dce,power_mw,34.9887
zalau_dce,setup_slack_ns,0.016014
zalau_dce,synth_cells,66829
zalau_dce,timed_endpoints,38324
zalau_dce,wire_length_um,309600
