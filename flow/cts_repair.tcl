source $::env(LDIM_ROOT)/flow/clock_trunk.tcl
attach_sram_clocks

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
source $::env(LDIM_ROOT)/flow/modes.tcl
estimate_parasitics -placement
source $::env(LDIM_ROOT)/flow/leaf_split.tcl
source $::env(LDIM_ROOT)/flow/scan_balance.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
