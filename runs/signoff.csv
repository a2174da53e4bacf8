name,figure,value
ldim,bench_grid_row_cycles,5428
ldim,bench_latency_cycles,12
ldim,bench_pixels_per_cycle,2
ldim,cell_area_um2,351704
ldim,core_area_um2,3.53599e+06
ldim,die_area_um2,3.5762e+06
ldim,excepted_endpoints,418
ldim,exceptions,18
ldim,hold_slack_ns,0.11718
ldim,max_delays_ns,53.333
ldim,own_power_mw,29.0169
ldim,period_ns,13.333
ldim,power_mw,61.0169
ldim,setup_slack_ns,2.45167
ldim,synth_cells,22606
ldim,timed_endpoints,23394
ldim,wire_length_um,2.27562e+06
ldim-90,bench_grid_row_cycles,5428
ldim-90,bench_latency_cycles,12
ldim-90,bench_pixels_per_cycle,2
ldim-90,cell_area_um2,351704
ldim-90,core_area_um2,3.53599e+06
ldim-90,die_area_um2,3.5762e+06
ldim-90,excepted_endpoints,418
ldim-90,exceptions,18
ldim-90,hold_slack_ns,0.11718
ldim-90,max_delays_ns,51.111
ldim-90,own_power_mw,34.5093
ldim-90,period_ns,11.111
ldim-90,power_mw,66.5093
ldim-90,setup_slack_ns,0.229671
ldim-90,synth_cells,22606
ldim-90,timed_endpoints,23394
ldim-90,wire_length_um,2.27562e+06
ldim-eco,bench_grid_row_cycles,5428
ldim-eco,bench_latency_cycles,12
ldim-eco,bench_pixels_per_cycle,2
ldim-eco,cell_area_um2,351704
ldim-eco,core_area_um2,3.53599e+06
ldim-eco,die_area_um2,3.5762e+06
ldim-eco,excepted_endpoints,420
ldim-eco,exceptions,18
ldim-eco,hold_slack_ns,0.118129
ldim-eco,max_delays_ns,53.333
ldim-eco,own_power_mw,29.0106
ldim-eco,period_ns,13.333
ldim-eco,power_mw,61.0106
ldim-eco,setup_slack_ns,2.45167
ldim-eco,synth_cells,22640
ldim-eco,timed_endpoints,23417
ldim-eco,wire_length_um,2.27823e+06
ldim-eco-90,bench_grid_row_cycles,5428
ldim-eco-90,bench_latency_cycles,12
ldim-eco-90,bench_pixels_per_cycle,2
ldim-eco-90,cell_area_um2,351704
ldim-eco-90,core_area_um2,3.53599e+06
ldim-eco-90,die_area_um2,3.5762e+06
ldim-eco-90,excepted_endpoints,420
ldim-eco-90,exceptions,18
ldim-eco-90,hold_slack_ns,0.118129
ldim-eco-90,max_delays_ns,51.111
ldim-eco-90,own_power_mw,34.5008
ldim-eco-90,period_ns,11.111
ldim-eco-90,power_mw,66.5008
ldim-eco-90,setup_slack_ns,0.229671
ldim-eco-90,synth_cells,22640
ldim-eco-90,timed_endpoints,23417
ldim-eco-90,wire_length_um,2.27823e+06
