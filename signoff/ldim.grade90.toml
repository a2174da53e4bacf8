name = "ldim-90"
design = "design_90.json"

# shift mode runs on scan_clk alone, whose period the grade keeps
[[mode]]
name = "func"
sdc = ["constraints/ldim_func_90.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldim_shift.sdc"]
