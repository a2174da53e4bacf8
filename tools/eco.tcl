source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_pre_eco.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(LDIM_ROOT)/flow/modes.tcl
set_dont_use $::env(DONT_USE_CELLS)

# scan_en and scan_mode are constant in either mode, so no repair sees the slew on their trees, which
# sign-off still holds to the limit. They are left free in the functional mode for this stage alone.
set_mode func
unset_case_analysis [get_ports {scan_en scan_mode}]

# wires are extracted with the kit's maximum RC and via resistances, as sign-off reads the slow corner.
# The platform's rules read the long table-write nets a third lighter, which left them over the slew limit.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set max_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

remove_fillers

# the cfg_clk tree's scan branch leaves the port through an inverter pair (flow/scan_entry.tcl)
source $::env(LDIM_ROOT)/flow/scan_entry.tcl
scan_entry_split

# slew, capacitance, setup and hold on extracted wires, both modes at both corners
# Setup aims 0.25 ns past zero, and slew and capacitance keep a third in hand.
repair_routed_timing -setup_margin 0.25 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args "-ext_model_file $max_rules" -design_args "-slew_margin 35 -cap_margin 35"

# a second pass takes the pins that the first left over its limits, once its undone rounds stop it short
repair_routed_timing -setup_margin 0.25 -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args "-ext_model_file $max_rules" -design_args "-slew_margin 35 -cap_margin 35"

# drivers whose nets this extraction reads over 0.62 ns, where the sign-off may read 0.75 ns, and SRAM
# outputs near their load limit, in rounds until one finds nothing
source $::env(LDIM_ROOT)/tools/eco_slew.tcl
for {set round 0} {$round < 4} {incr round} {
    if {![eco_slew $max_rules 0.62]} {
        break
    }
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
