# timing of a placed database at the slow corner, for one mode
set platform $::env(FLOW_HOME)/platforms/sky130hd
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(MODE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
