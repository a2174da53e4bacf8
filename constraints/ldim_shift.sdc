# clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode: the clock muxes pass scan_clk to all three trees, resets and chip selects are held off
set_case_analysis 1 [get_ports scan_mode]
# shift mode: clock gates are forced open and every chain shifts
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while the chains shift
set_input_delay {*}[at_mean_arrival scan_clk] -max 16.0 [get_ports {vin_* cfg_req cfg_we cfg_addr[*] cfg_wdata[*] led_ready}]
set_input_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {vin_* cfg_req cfg_we cfg_addr[*] cfg_wdata[*] led_ready}]
set_output_delay {*}[at_mean_arrival scan_clk] -max 16.0 [get_ports {vout_* cfg_ack cfg_rdata[*] cfg_irq led_valid led_zone[*] led_level[*]}]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports {vout_* cfg_ack cfg_rdata[*] cfg_irq led_valid led_zone[*] led_level[*]}]

# asynchronous resets
# the reset inputs still reach their synchronizers, now all on scan_clk. Assertion is bounded by its period,
# and the hold check is dropped because release is synchronized.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {pix_rst_n cfg_rst_n led_rst_n}]
set_false_path -hold -from [get_ports {pix_rst_n cfg_rst_n led_rst_n}]
