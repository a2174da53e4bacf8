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
ldim,own_power_mw,29.0104
ldim,period_ns,13.333
ldim,power_mw,61.0104
ldim,setup_slack_ns,2.45381
ldim,synth_cells,22685
ldim,timed_endpoints,23389
ldim,wire_length_um,2.27532e+06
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
ldim-90,own_power_mw,34.5015
ldim-90,period_ns,11.111
ldim-90,power_mw,66.5015
ldim-90,setup_slack_ns,0.231815
ldim-90,synth_cells,22685
ldim-90,timed_endpoints,23389
ldim-90,wire_length_um,2.27532e+06
