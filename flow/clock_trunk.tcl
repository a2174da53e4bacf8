# the tree builder puts each tree's first inverter where its branches start, up to 1 mm from the root
# mux, and sizes it before that wire is known. A clkinv_8 there with 0.33 pF took 1.06 ns with the
# stage after it at ss, and a mux2_4 before a larger inverter 0.9 ns. Each root mux and first inverter
# get the pair of sizes that brings the edge soonest to the stages after them. Every sink of the tree
# shares this trunk, so skew is unchanged. Buffers along the wire cost more than they saved.
set block [ord::get_db_block]
set db [ord::get_db]
foreach name {u_pix_clock_mux.u_mux u_cfg_clock_mux.u_mux u_led_clock_mux.u_mux} {
    set mux [$block findInst $name]
    set loads {}
    foreach iterm [[[$mux findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match *clkinv* [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    set first [lindex $loads 0]
    set next_pins {}
    foreach iterm [[[$first findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend next_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }

    set before "[[$mux getMaster] getName] [[$first getMaster] getName]"
    set best ""
    set best_arrival inf
    foreach mux_cell {sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__mux2_8} {
        foreach inverter_cell {sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16} {
            $mux swapMaster [$db findMaster $mux_cell]
            $first swapMaster [$db findMaster $inverter_cell]
            estimate_parasitics -placement
            set arrival 0.0
            foreach pin $next_pins {
                set arrival [expr {max($arrival, [get_property $pin arrival_max_fall])}]
            }
            if {$arrival < $best_arrival} {
                set best [list $mux_cell $inverter_cell]
                set best_arrival $arrival
            }
        }
    }
    lassign $best mux_cell inverter_cell
    $mux swapMaster [$db findMaster $mux_cell]
    $first swapMaster [$db findMaster $inverter_cell]
    puts [format "clock trunk: %s and %s, %s to %s, %.3f ns at the next stage" $name [$first getName] $before $best $best_arrival]
}
estimate_parasitics -placement
