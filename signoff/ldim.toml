include = "signoff/ldim.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ldim.v"
def = "build/flow/final/ldim.def"
gds = "build/flow/final/ldim.gds"

[[mode]]
name = "func"
sdc = ["constraints/ldim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldim_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added in the layout"
