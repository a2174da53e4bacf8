# arguments: constraints, then the sources
set constraints [lindex $argv 0]
set sources [lrange $argv 1 end]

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
set_dont_use $::env(SYNTH_DONT_USE)

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# the units keep their borders, so that each is counted
set_keep_hierarchy $::env(UNIT_MODULES)

read_rtl -top ldim {*}$sources
link_design ldim
read_sdc -read_dir /opt/signoff $constraints
synthesize

report_cell_usage
