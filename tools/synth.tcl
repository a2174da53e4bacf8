# arguments: netlist, stages folder, constraints, then the sources. The record of how each operator
# was built and which polarity each register took is written beside the netlist (choices.txt). Where
# SYNTH_LIKE names such a record of an earlier run, the operators are built as it says, so that a
# small change of the text can be proved against the earlier netlist or its layout.
lassign $argv netlist stages constraints
set sources [lrange $argv 3 end]
set choices [file join [file dirname $netlist] choices.txt]
set like_args {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    set like_args [list -like $::env(SYNTH_LIKE)]
}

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

synthesize -stages $stages {*}$like_args

report_cell_usage
report_checks -path_count 20
report_estimate
write_netlist -flat $netlist
report_choices > $choices
