name = "ldim"
design = "eco/design_mended.json"

[[mode]]
name = "func"
sdc = ["constraints/ldim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldim_shift.sdc"]

# the block's own power on the workload at tt, less the 4 mW for each SRAM that the IR analysis
# counts: 35% below release 1.1's at this grade
[[goal]]
figure = "own_power_mw"
value = "power_mw - 32.0"
max = 34.6
