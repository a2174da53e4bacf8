name = "ldim-90"
design = "eco/design_mended_90.json"

# shift mode runs on scan_clk alone, whose period the grade keeps
[[mode]]
name = "func"
sdc = ["constraints/ldim_func_90.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldim_shift.sdc"]

# the block's own power on the workload at tt, less the 4 mW for each SRAM that the IR analysis
# counts: 35% below release 1.1's at this grade
[[goal]]
figure = "own_power_mw"
value = "power_mw - 32.0"
max = 40.9
