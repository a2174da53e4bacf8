# Timing of the patched netlist before it is routed: the base's extraction for every net that the change
# leaves alone, estimated wires for the nets that it touches, one corner and mode a session.
# Environment: DEF, SPEF (the base's extraction less the touched nets), CORNER, MODE, SDC, SPARES (file),
# MACRO_LEFS, MACRO_LIBS.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set corner $::env(CORNER)
set mode $::env(MODE)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $cell_libs/[dict get $libraries $corner].lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
read_spef $::env(SPEF)

set spares [split [string trim [read [open $::env(SPARES)]]] \n]

# clock arrival at each new flip-flop, on its leaf and on the nearest leaves of the same tree
set block [ord::get_db_block]
foreach name $spares {
    set inst [$block findInst $name]
    if {![string match *__sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    regexp {__[0-9_]+_$} [$leaf getName] tree
    lassign [$inst getLocation] x y
    set nearest {}
    foreach net [$block getNets] {
        if {![string match clknet_leaf_*$tree [$net getName]]} {
            continue
        }
        set driver [[$net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        lappend nearest [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
    }
    set nearest [lsort -integer -index 0 $nearest]
    set shown [lrange $nearest 0 3]
    if {[lsearch -index 1 $shown $leaf] < 0} {
        lappend shown [lindex $nearest [lsearch -index 1 $nearest $leaf]]
    }
    foreach entry $shown {
        lassign $entry distance net
        set sinks {}
        set slew 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
                lappend sinks [get_property $pin arrival_max_rise]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        set sinks [lsort -real $sinks]
        puts [format "clock %s %s %s %s%s at %.0f um: %d sinks %.3f to %.3f ns, slew %.3f ns%s" $mode $corner $name \
            [$net getName] [expr {$net eq $leaf ? " (taken)" : ""}] [expr {$distance / double([$block getDefUnits])}] \
            [llength $sinks] [lindex $sinks 0] [lindex $sinks end] $slew \
            [expr {$net eq $leaf ? [format ", the flip-flop %.3f ns" [get_property [get_pins $name/CLK] arrival_max_rise]] : ""}]]
    }
}

# the worst path through each spare cell that the change uses, and the worst of the design
foreach {kind flag} {setup max hold min} {
    set worst inf
    foreach name $spares {
        set paths [find_timing_paths -through [get_pins $name/*] -path_delay $flag -group_path_count 1]
        if {[llength $paths] == 0} {
            puts "change $mode $corner $kind $name: no path"
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        set worst [expr {min($worst, $slack)}]
        puts [format "change %s %s %s %s %.3f ns to %s" $mode $corner $kind $name $slack \
            [get_full_name [get_property [lindex $paths 0] endpoint]]]
        report_checks -path_delay $flag -through [get_pins $name/*] -format full_clock_expanded -digits 3
    }
    puts [format "change %s %s %s worst %.3f ns" $mode $corner $kind $worst]
    set path [lindex [find_timing_paths -path_delay $flag -group_path_count 1] 0]
    puts [format "design %s %s %s worst %.3f ns at %s" $mode $corner $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
