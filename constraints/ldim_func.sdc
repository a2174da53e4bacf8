# clocks
create_clock -name pix_clk -period 13.333 [get_ports pix_clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]
create_clock -name led_clk -period 33.333 [get_ports led_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode: the clock muxes pass pix_clk, cfg_clk and led_clk, and scan enables are off
set_case_analysis 0 [get_ports scan_mode]
# functional mode: clock gates follow their enables and the chains do not shift
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so their own delays get twice the cells' margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# slew limit
# the SRAM address and write-mask pins carry a 40 ps limit that no cell meets at ss (a buf_16 at the pin
# gives about 44 ps). Sign-off holds those pins to this limit instead, because an SDC limit can only name
# the whole design. The layout's copy of the SRAM view holds them to 150 ps, which a buf_4 at the pin gives.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# video in and out
set_input_delay {*}[at_mean_arrival pix_clk] -max 5.3 [get_ports {vin_de vin_hsync vin_vsync vin_data[*]}]
set_input_delay {*}[at_mean_arrival pix_clk] -min 0.0 [get_ports {vin_de vin_hsync vin_vsync vin_data[*]}]
set_output_delay {*}[at_mean_arrival pix_clk] -max 6.0 [get_ports {vout_de vout_hsync vout_vsync vout_data[*]}]
set_output_delay {*}[at_mean_arrival pix_clk] -min 0.0 [get_ports {vout_de vout_hsync vout_vsync vout_data[*]}]

# register port
set_input_delay {*}[at_mean_arrival cfg_clk] -max 14.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 14.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0.0 [get_ports {cfg_ack cfg_rdata[*] cfg_irq}]

# driver link
set_input_delay {*}[at_mean_arrival led_clk] -max 15.0 [get_ports led_ready]
set_input_delay {*}[at_mean_arrival led_clk] -min 0.0 [get_ports led_ready]
set_output_delay {*}[at_mean_arrival led_clk] -max 16.7 [get_ports {led_valid led_zone[*] led_level[*]}]
set_output_delay {*}[at_mean_arrival led_clk] -min 0.0 [get_ports {led_valid led_zone[*] led_level[*]}]

# scan ports, against pix_clk, where the chains start and end
set_input_delay {*}[at_mean_arrival pix_clk] -max 5.3 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival pix_clk] -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival pix_clk] -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival pix_clk] -min 0.0 [get_ports {scan_out[*]}]

# asynchronous resets
# pix_rst_n and led_rst_n reach synchronizers on both the pix_clk and led_clk trees, so their assertion is
# bounded by the shorter period. Release is synchronized, so the hold check is dropped.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports {pix_rst_n led_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n led_rst_n}]
# cfg_rst_n reaches only the cfg_clk synchronizer and is bounded by its period, with no hold check as above.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# crossings between cfg_clk and pix_clk
# configuration crosses in a four-phase handshake. Its held words are loaded where the request rises and
# taken only once the request has passed a two-stage synchronizer, so they must settle within one pix_clk
# period. The request, and the acknowledge of the status handshake below, keep the same bound, so each
# handshake's latency stays as designed. Hold has no meaning between unrelated clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks pix_clk]
# status and errors cross in a second four-phase handshake, held where its request rises and taken after
# the synchronized request. The bound is the shorter pix_clk period, well inside the two cfg_clk cycles of
# that synchronizer, so the held words are stable when they are taken. The request, and the acknowledge of
# the configuration handshake, keep the same bound. No hold check, as above.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks cfg_clk]

# crossings between pix_clk and led_clk
# gray pointers and FIFO words are bounded by the write-side period, so the pointer bits never skew by more
# than one write. No hold check between unrelated clocks.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks led_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks led_clk]
# the read pointer back to the write side is bounded by the pix_clk period of its destination, with no
# hold check as above.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks led_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks led_clk] -to [get_clocks pix_clk]
