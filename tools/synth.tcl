# arguments: netlist, stages folder, constraints, then the sources
lassign $argv netlist stages constraints
set sources [lrange $argv 3 end]

set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_CELL_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach view $::env(MACRO_LEFS) {
    read_lef -library $view
}

# the clock muxes and clock gates are instantiated only, never mapped to
set_dont_use $::env(SYNTH_DONT_USE)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top ldim {*}$sources
link_design ldim

read_sdc -read_dir /opt/signoff $constraints

synthesize -stages $stages

report_cell_usage
report_checks -path_count 20
write_netlist -flat $netlist
