kind = "block"
kit = "sky130hd"
cells = 40000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# clocks, by mode
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 13.333

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0

[[timing.clock]]
name = "led_clk"
modes = ["func"]
period_ns = 33.333

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.4]

# ports, by interface
[[timing.port]]
name = ["vin_*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["vout_*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*", "cfg_irq"]
modes = ["func"]
output_ns = [0.0, 14.0]

[[timing.port]]
name = ["led_ready"]
modes = ["func"]
input_ns = [0.0, 15.0]

[[timing.port]]
name = ["led_valid", "led_zone*", "led_level*"]
modes = ["func"]
output_ns = [0.0, 16.7]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.0

[[goal]]
figure = "bench_grid_row_cycles"
max = 11000

[[goal]]
figure = "bench_latency_cycles"
max = 14

# outline at the starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 3577000
