# usage: DEF=ldim.def SPEF=ldim.spef CORNER=ss|tt|ff MODE=func|shift MACRO_LEFS="..." MACRO_LIBS="..." openroad -exit scripts/clock_report.tcl
# SPEF=placement estimates the wires of a placed tree instead. SDC, if given, replaces the mode's constraints
# (the clock gates' enables are timed at its periods). INSERTION_LIMIT, if given, tightens the bound on the latest
# sink, and USED_SPARE_FLOPS names spare flip-flops that a metal-only change put on the trees.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set mode $::env(MODE)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}

# limits of the specification
set skew_limit {pix 0.6 cfg 0.8 led 0.8}
set insertion_limit 3.5
set insertion_bound $insertion_limit
if {[info exists ::env(INSERTION_LIMIT)] && $::env(INSERTION_LIMIT) ne ""} {
    set insertion_bound $::env(INSERTION_LIMIT)
}
set shift_spread_limit 0.5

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
set sdc constraints/ldim_$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
if {$::env(SPEF) eq "placement"} {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# sinks of each tree: register and latch clock pins and SRAM clock pins, traced from its root mux
set block [ord::get_db_block]
set failures 0
set means {}
foreach {tree root} {pix u_pix_clock_mux.u_mux cfg u_cfg_clock_mux.u_mux led u_led_clock_mux.u_mux} {
    set queue [list [[[$block findInst $root] findITerm X] getNet]]
    set times {}
    set names {}
    set slew_most 0.0
    set slew_pin ""
    set early_least inf
    set late_most -inf
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock] || $pin in {CLK GATE_N} && ![string match *clkp* [$master getName]]} {
                set sink [get_pins [$inst getName]/$pin]
                set sink_tree([$inst getName]) $tree
                set late [get_property $sink arrival_max_rise]
                set early [get_property $sink arrival_min_rise]
                lappend times [expr {($late + $early) / 2.0}]
                lappend names [get_full_name $sink]
                set slew [get_property $sink slew_max]
                if {$slew > $slew_most} {
                    set slew_most $slew
                    set slew_pin [get_full_name $sink]
                }
                set early_least [expr {min($early_least, $early)}]
                set late_most [expr {max($late_most, $late)}]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }

    set order [lsort -real -indices $times]
    set first [lindex $times [lindex $order 0]]
    set last [lindex $times [lindex $order end]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $tree $mean
    set skew [expr {$last - $first}]
    set status [expr {$skew <= [dict get $skew_limit $tree] && $last <= $insertion_bound ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %-5s %-3s %-3s sinks %4d  insertion %.3f to %.3f ns (mean %.3f)  skew %.3f ns (limit %.1f)  early %.3f late %.3f" \
        $status $mode $corner $tree [llength $times] $first $last $mean $skew [dict get $skew_limit $tree] $early_least $late_most]
    puts "      earliest [lindex $names [lindex $order 0]], latest [lindex $names [lindex $order end]][expr {
        $insertion_bound != $insertion_limit ? [format { (at most %.2f ns)} $insertion_bound] : {}}]"
    puts [format "      slowest edge %.3f ns at %s" $slew_most $slew_pin]
}

# the spare flip-flops of the change, each a sink of a tree
if {[info exists ::env(USED_SPARE_FLOPS)]} {
    set found {}
    set missing {}
    foreach name $::env(USED_SPARE_FLOPS) {
        if {[info exists sink_tree($name)]} {
            set sink [get_pins $name/CLK]
            lappend found [format "%s on %s at %.3f ns" $name $sink_tree($name) \
                [expr {([get_property $sink arrival_max_rise] + [get_property $sink arrival_min_rise]) / 2.0}]]
        } else {
            lappend missing $name
        }
    }
    set status [expr {[llength $found] > 0 && [llength $missing] == 0 ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %-5s %-3s used spare flip-flops: %s%s" $status $mode $corner \
        [expr {[llength $found] ? [join $found {, }] : "none on a tree"}] \
        [expr {[llength $missing] ? ", no sink of a tree: [join $missing {, }]" : ""}]]
}

# each clock gate's enable, timed against the gate's own clock pin at the constraints' period
if {$mode eq "func"} {
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
            continue
        }
        set name [$inst getName]
        set clock_pin [get_pins $name/CLK]
        set clock_arrival [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
        puts [format "      gate %-42s clock pin %.3f ns  enable setup slack %.3f ns  hold slack %.3f ns" $name \
            $clock_arrival [get_property [get_pins $name/GATE] slack_max] [get_property [get_pins $name/GATE] slack_min]]
    }
}

# in shift the three trees hang on one clock
if {$mode eq "shift"} {
    set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
    set status [expr {$spread <= $shift_spread_limit ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%s  %-5s %-3s trees apart %.3f ns (limit %.1f)" $status $mode $corner $spread $shift_spread_limit]
}

if {$failures} {
    puts "clock report: $failures failed"
    exit 1
}
puts "clock report: all passed"
