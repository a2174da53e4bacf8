# in shift the tree builder left the cfg_clk tree about 0.35 ns later than the pix_clk tree once routed,
# and pix_clk's own tree 0.2 ns later than in func, both over the insertion limit at ss. Where a tree
# behind a clock mux comes later than pix_clk's in shift, its scan_clk branch skips two inverters at a
# time, until it comes no later.
proc shift_mean {mux} {
    set queue [list [[$mux findITerm X] getNet]]
    set sum 0.0
    set count 0
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [[$iterm getMTerm] getName] in {CLK GATE_N} && ![string match *clkp* [$master getName]]} {
                set sum [expr {$sum + [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
                incr count
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    expr {$sum / $count}
}

# the inverter that drives a net, if that is what drives it
proc driving_inverter {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkinv* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    $driver getInst
}

set block [ord::get_db_block]

# scan_clk reaches the pix_clk mux without the leaf buffer that the tree builder put before it
# (when the port drives the mux directly, there is nothing to take off)
set pix_input [[$block findInst u_pix_clock_mux.u_mux] findITerm A1]
set branch [[$pix_input getNet] getFirstOutput]
if {$branch ne "NULL"} {
    set branch [$branch getInst]
}
if {$branch ne "NULL" && [string match *clkbuf* [[$branch getMaster] getName]] && [llength [[$pix_input getNet] getITerms]] == 2} {
    set net [$pix_input getNet]
    $pix_input disconnect
    $pix_input connect [[$branch findITerm A] getNet]
    odb::dbInst_destroy $branch
    odb::dbNet_destroy $net
    estimate_parasitics -placement
}

# the scan clock port drove the pix_clk mux beside it and the scan tree's first inverter (about 0.04 pF),
# whose load slowed the edge into the mux: in shift every pix_clk sink came 0.25 ns later than in func.
# The rest of the port's loads go behind a small buffer at the port, so the mux sees a fast edge; the
# other trees are then balanced against pix_clk as before.
set port_net [[$block findBTerm scan_clk] getNet]
set others {}
foreach iterm [$port_net getITerms] {
    if {$iterm ne $pix_input} {
        lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
if {[$pix_input getNet] eq $port_net && [llength $others]} {
    set dbu [$block getDefUnits]
    lassign [[$block findInst u_pix_clock_mux.u_mux] getLocation] mux_x mux_y
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $others \
        -location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu) - 2.72}]] \
        -buffer_name scan_clock_entry -net_name scan_clock_entry
    estimate_parasitics -placement
    puts "scan balance: [llength $others] loads of the scan clock port behind their own buffer"
}

set_mode shift
set pix_mean [shift_mean [$block findInst u_pix_clock_mux.u_mux]]
foreach name {u_cfg_clock_mux.u_mux u_led_clock_mux.u_mux} {
    set mux [$block findInst $name]
    for {set pass 0} {$pass < 4} {incr pass} {
        set mean [shift_mean $mux]
        puts [format "scan balance: %s %.3f ns after pix_clk in shift" $name [expr {$mean - $pix_mean}]]
        if {$mean - $pix_mean < 0.1} {
            break
        }
        set leaf [[[$mux findITerm A1] getNet] getFirstOutput]
        if {$leaf eq "NULL"} {
            break
        }
        set leaf [$leaf getInst]
        set first [driving_inverter [[$leaf findITerm A] getNet]]
        if {$first eq ""} {
            break
        }
        set second [driving_inverter [[$first findITerm A] getNet]]
        if {$second eq ""} {
            break
        }
        set input [$leaf findITerm A]
        set kept [$input getNet]
        $input disconnect
        $input connect [[$second findITerm A] getNet]
        estimate_parasitics -placement

        # over a long trunk the two inverters were repeaters, and the tree comes later without them
        if {[shift_mean $mux] >= $mean} {
            $input disconnect
            $input connect $kept
            estimate_parasitics -placement
            puts [format "scan balance: %s kept its inverters, which gained nothing" $name]
            break
        }
        foreach inverter [list $first $second] {
            set loads 0
            foreach iterm [[[$inverter findITerm Y] getNet] getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                set net [[$inverter findITerm Y] getNet]
                odb::dbInst_destroy $inverter
                odb::dbNet_destroy $net
            }
        }
        estimate_parasitics -placement
    }
}
set_mode func
