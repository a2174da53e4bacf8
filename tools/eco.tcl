source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(LDIM_ROOT)/flow/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)

# scan_en and scan_mode are constant in either mode, so no repair sees the slew on their trees, which
# sign-off still holds to the limit. They are left free in the functional mode for this stage alone.
set_mode func
unset_case_analysis [get_ports {scan_en scan_mode}]

# slew, capacitance, setup and hold on extracted wires, both modes at both corners
# Setup aims 0.25 ns past zero, and slew and capacitance keep a third in hand, because sign-off
# extracts with the kit's maximum RC, which read the worst paths 0.23 ns slower than the flow's rules.
remove_fillers
repair_routed_timing -setup_margin 0.25 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args "-ext_model_file $::env(RCX_RULES)" -design_args "-slew_margin 35 -cap_margin 35"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
