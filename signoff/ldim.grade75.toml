name = "ldim"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/ldim_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldim_shift.sdc"]
