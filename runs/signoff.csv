name,figure,value
ldim,bench_grid_row_cycles,5428
ldim,bench_latency_cycles,12
ldim,bench_pixels_per_cycle,2
ldim,cell_area_um2,338884
ldim,core_area_um2,3.53599e+06
ldim,die_area_um2,3.5762e+06
ldim,excepted_endpoints,418
ldim,exceptions,18
ldim,hold_slack_ns,0.096681
ldim,max_delays_ns,53.333
ldim,period_ns,13.333
ldim,power_mw,84.7751
ldim,setup_slack_ns,0.403221
ldim,synth_cells,21494
ldim,timed_endpoints,23357
ldim,wire_length_um,2.10976e+06
