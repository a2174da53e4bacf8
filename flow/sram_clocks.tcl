# the tree builder clocks SRAMs on a macro tree of their own, well ahead of the registers. Each SRAM
# clock pin is driven by the clock gate of its port, whose input is taken off before the trees are
# built and hung on the tree after, at a stage near the pin: the gate takes the place of the stages
# below that tap, so no stage is added in series. Of the taps that carry the clock upright within
# reach, the one is taken that brings the pin nearest the mean arrival of the tree's registers.

# the port gate into one SRAM clock pin at ss, to rank the taps before they are timed
set ::sram_gate_delay 0.42
proc detach_sram_clocks {} {
    set block [ord::get_db_block]
    set ::sram_clock_gates {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {clk0 clk1} {
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set gate [[$net getFirstOutput] getInst]
            if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
                error "sram clocks: [$inst getName]/$pin is not driven by a port clock gate"
            }
            set input [$gate findITerm CLK]
            set root [[[$input getNet] getFirstOutput] getInst]
            lappend ::sram_clock_gates [list [$inst getName] $pin [$gate getName] $root]
            $input disconnect
        }
    }
    puts "sram clocks: [llength $::sram_clock_gates] port clock gates taken off their roots"
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach entry $::sram_clock_gates {
        lassign $entry name pin gate_name root
        set gate [$block findInst $gate_name]
        lassign [[[$block findInst $name] findITerm $pin] getAvgXY] found x y

        # nets of the root's tree that carry the clock upright, and the mean arrival at its registers;
        # the walk keeps to the root's own clock, since a leaf behind a clock gate carries a gated one
        set taps {}
        set sum 0.0
        set sinks 0
        set queue [list [list [[$root findITerm X] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            set driver [[$net getFirstOutput] getInst]
            set distance inf
            set registers 0
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found pin_x pin_y
                set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *clkp* [[[$iterm getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            # a register net would put the gate in series with a leaf
            if {!$inverted && !$registers && [regexp {__(clk)?(buf|inv)_} [[$driver getMaster] getName]]} {
                lappend taps [list $net $distance \
                    [get_property [get_pins [$driver getName]/[[[$net getFirstOutput] getMTerm] getName]] arrival_max_rise]]
            }
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$load getMTerm] getName] eq "CLK" && ![string match *clkp* [[$inst getMaster] getName]]} {
                    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
                    incr sinks
                    continue
                }
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]
                        }
                    }
                }
            }
        }

        # within reach of the pin, the three taps whose arrival and the gate's delay come nearest the
        # registers' mean are tried, and the one that brings the pin nearest it is kept
        set mean [expr {$sum / $sinks}]
        set nearest [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 1}]]
        set reach [expr {max($nearest + 150 * $dbu, 250 * $dbu)}]
        set ranked {}
        foreach tap $taps {
            lassign $tap net distance arrival
            if {$distance <= $reach} {
                lappend ranked [list {*}$tap [expr {abs($arrival + $::sram_gate_delay - $mean)}]]
            }
        }
        set best ""
        set best_error inf
        set gate_input [$gate findITerm CLK]
        set sram_pin [get_pins $name/$pin]
        foreach tap [lrange [lsort -real -index 3 $ranked] 0 2] {
            lassign $tap net distance arrival
            $gate_input connect $net
            estimate_parasitics -placement
            set error [expr {abs([get_property $sram_pin arrival_max_rise] - $mean)}]
            $gate_input disconnect
            if {$error < $best_error} {
                lassign $tap best best_distance best_arrival
                set best_error $error
            }
        }
        $gate_input connect $best
        estimate_parasitics -placement
        set best_pin [get_property $sram_pin arrival_max_rise]

        lassign [$gate getLocation] gate_x gate_y
        puts [format "sram clocks: %s/%s behind %s, on %s (%.3f ns), pin %.3f ns against the registers' %.3f ns, tap %.0f um away, gate %.0f um from the pin" \
            $name $pin $gate_name [$best getName] $best_arrival $best_pin $mean [expr {$best_distance / double($dbu)}] \
            [expr {(abs($gate_x - $x) + abs($gate_y - $y)) / double($dbu)}]]
    }
}
