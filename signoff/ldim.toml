include = ["signoff/ldim.limits.toml", "signoff/ldim.power.toml", "signoff/ldim.grade$grade.toml"]
patience = 8

# revision 0x01 as handed off, the skip count mend made in metal alone on the released base, at 75 MHz by
# default; -D grade=90 signs the same layout off as the 90 MHz grade
[vars]
grade = "75"

# the standard-cell area of this release: release 1.2's 344,513 um2 plus 2.5%, the spare-cell fabric's 1.9%
# and 0.6% for the rest, counted net
[[goal]]
figure = "cell_area_um2"
max = 353100

[files]
synth = "build/mend/synth/ldim.v"
def = "build/mend/final/ldim.def"
gds = "build/mend/final/ldim.gds"

# the released base's final DEF. Any of met1 to met4 may be rewired, so no metal layer is held.
[frozen]
start = "build/flow/final/ldim.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
except = ["spare_g23_dfr0"]
reason = "the spare flip-flop that holds set_unstarted becomes a sink of the pix_clk tree, its clock pin moved from the tie to set_pending's leaf net"

# the mend's own goals: every cell of the base kept as it was, and only the nets that the mend names
# rerouted, with both tie nets of the spare group that it uses
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9

# the layout's run-time copies, with the supply windows opened in met4 and antenna gate areas on the inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, transparent while the launching clock is low"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout"

# shift mode: every functional port still reaches a scan flip-flop's data pin, so it is timed on scan_clk
[[timing.port]]
name = ["vin_*", "cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "led_ready", "scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["vout_*", "cfg_ack", "cfg_rdata*", "cfg_irq", "led_valid", "led_zone*", "led_level*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# functional mode: the chain ends are timed against pix_clk like the video ports beside them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.macro_pin]]
name = ["u_*_ram*.u_sram/addr0*", "u_*_ram*.u_sram/addr1*", "u_*_ram*.u_sram/wmask0*"]
reason = "the SRAM views limit these pins to 40 ps, which no sky130 cell meets at ss; they are held to the SDC's 0.75 ns, and the flow aims at 0.15 ns with a buffer near each pin"

# crossings between the three functional clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_status_sync.request", "u_status_sync.acknowledge", "u_level_fifo.write_pointer", "u_level_fifo.read_pointer"]
reason = "the requests and acknowledges of the two four-phase handshakes and the FIFO's Gray pointers, each through a two-stage ldim_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.holding", "u_status_sync.status_holding", "u_status_sync.errors_holding", "u_level_fifo.entries"]
reason = "held words, taken only after the synchronized request of their handshake, or for the FIFO the synchronized write pointer, shows them stable"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "cfg_rst_n", "led_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through ldim_reset_sync in each domain that the reset clears"
