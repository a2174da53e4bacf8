# usage: STEP=layout|model|sdc VIEW=ldim|ldim_90 HANDOFF_DIR=... CHECK_DIR=... CORNER_LIBS="..." openroad -exit scripts/check_handoff.tcl
#   layout: DATABASE, RC_CORNER; model: CORNER; sdc: MODE
set_thread_count $::env(THREADS)
set views $::env(HANDOFF_DIR)
set work $::env(CHECK_DIR)
set step $::env(STEP)
set view $::env(VIEW)

if {$step eq "layout" || $step eq "sdc"} {
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
}

# netlist and constraints of one mode, with every object query of the constraints asked again
if {$step eq "sdc"} {
    set mode $::env(MODE)
    read_verilog $views/ldim.v
    link_design ldim

    puts "reading constraints $view/$mode"
    read_sdc $views/${view}_$mode.sdc
    puts "constraints read $view/$mode"

    set stream [open $views/${view}_$mode.sdc]
    set text [read $stream]
    close $stream
    set total 0
    set missing 0
    foreach {query command names} [regexp -all -inline {\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells) \{([^\}]*)\}\]} $text] {
        foreach name $names {
            incr total
            if {![llength [$command -quiet $name]]} {
                incr missing
                puts "missing $command $name"
            }
        }
    }
    puts "queries $total $missing"
    exit 0
}

# port slacks under the same constraints, on the layout or on the timing model
if {$step eq "layout"} {
    read_db $::env(DATABASE)
    read_spef $views/ldim_$::env(RC_CORNER).spef
} else {
    read_liberty $views/${view}_$::env(CORNER).lib
    read_verilog $work/wrapper.v
    link_design ldim_wrapper
}
set ::clock_tree_built 1
read_sdc $work/ports_$view.sdc
set_propagated_clock [all_clocks]

foreach port [get_ports *] {
    puts [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min]]
}
puts "ports written"

report_checks -path_delay max -from [all_inputs] -format full_clock_expanded
report_checks -path_delay min -from [all_inputs] -format full_clock_expanded
report_checks -path_delay max -to [all_outputs] -format full_clock_expanded
