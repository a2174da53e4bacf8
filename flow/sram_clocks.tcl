# the tree builder clocks SRAMs on a macro tree of their own, well ahead of the registers. Each SRAM
# clock pin is driven by the clock gate of its port, whose input is taken off before the trees are
# built and hung on the tree after, at a stage near the pin: the gate takes the place of the stages
# below that tap, so no stage is added in series.

# the port gate into one SRAM clock pin and an inverter at a tap, at ss, to rank the taps before they
# are timed, and what routing added to the pins against the registers
set ::sram_gate_delay 0.42
set ::sram_inverter_delay 0.15
set ::sram_routed_lag 0.1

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
    set inverter_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_4]
    foreach entry $::sram_clock_gates {
        lassign $entry name pin gate_name root
        set gate [$block findInst $gate_name]
        lassign [[[$block findInst $name] findITerm $pin] getAvgXY] found x y

        # nets of the root's tree that feed no register, with their sense, and the mean arrival at its
        # registers; the walk keeps to the root's own clock, since a leaf behind a clock gate carries a
        # gated one
        set taps {}
        set sum 0.0
        set sinks 0
        set queue [list [list [[$root findITerm X] getNet] 0]]
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net inverted
            set driver [$net getFirstOutput]
            set distance inf
            set registers 0
            foreach iterm [$net getITerms] {
                lassign [$iterm getAvgXY] found pin_x pin_y
                if {abs($pin_x - $x) + abs($pin_y - $y) < $distance} {
                    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                    set tap_x $pin_x
                    set tap_y $pin_y
                }
                if {[[$iterm getMTerm] getName] eq "CLK" && ![string match *clkp* [[[$iterm getInst] getMaster] getName]]} {
                    incr registers
                }
            }
            # a register net would put the gate in series with a leaf
            if {!$registers && [regexp {__(clk)?(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
                set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
                set arrival [get_property $driver_pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
                lappend taps [list $net $distance $arrival $inverted $tap_x $tap_y]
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

        # The gate is slower than the leaf buffers beside it (0.6 against 0.35 ns at ss with the same
        # input), so it may also take a tap of the other sense one stage higher, through an inverter of
        # its own at the tap. Within reach of the pin, the three taps whose estimate comes nearest the
        # aim are timed and the one that brings the pin nearest it is kept. Routed, the pins came 0.09
        # to 0.15 ns later against the registers than these estimated wires had them, so the aim is the
        # registers' mean less 0.1 ns.
        set aim [expr {$sum / $sinks - $::sram_routed_lag}]
        set nearest [tcl::mathfunc::min {*}[lmap tap $taps {lindex $tap 1}]]
        set reach [expr {max($nearest + 150 * $dbu, 250 * $dbu)}]
        set ranked {}
        foreach tap $taps {
            lassign $tap net distance arrival inverted
            if {$distance <= $reach} {
                set estimate [expr {$arrival + $::sram_gate_delay + ($inverted ? $::sram_inverter_delay : 0.0)}]
                lappend ranked [list {*}$tap [expr {abs($estimate - $aim)}]]
            }
        }
        set gate_input [$gate findITerm CLK]
        set sram_pin [get_pins $name/$pin]
        set best ""
        set best_error inf
        foreach tap [lrange [lsort -real -index 6 $ranked] 0 2] {
            lassign $tap net distance arrival inverted tap_x tap_y
            set inverter [sram_clock_feed $block $gate_input $net $inverted $tap_x $tap_y $inverter_master]
            estimate_parasitics -placement
            set error [expr {abs([get_property $sram_pin arrival_max_rise] - $aim)}]
            $gate_input disconnect
            if {$inverter ne ""} {
                set inverted_net [[$inverter findITerm Y] getNet]
                odb::dbInst_destroy $inverter
                odb::dbNet_destroy $inverted_net
            }
            if {$error < $best_error} {
                set best $tap
                set best_error $error
            }
        }
        lassign $best net distance arrival inverted tap_x tap_y
        sram_clock_feed $block $gate_input $net $inverted $tap_x $tap_y $inverter_master
        estimate_parasitics -placement
        puts [format "sram clocks: %s/%s behind %s, on %s%s (%.3f ns), pin %.3f ns against an aim of %.3f ns, tap %.0f um from the pin" \
            $name $pin $gate_name [$net getName] [expr {$inverted ? " through its own inverter" : ""}] $arrival \
            [get_property $sram_pin arrival_max_rise] $aim [expr {$distance / double($dbu)}]]
    }
    global_connect
}

# the gate's clock input on a tap, through an inverter at the tap where the tap carries the clock inverted
proc sram_clock_feed {block gate_input net inverted tap_x tap_y master} {
    if {!$inverted} {
        $gate_input connect $net
        return ""
    }
    set gate_name [[$gate_input getInst] getName]
    set inverter [odb::dbInst_create $block $master "${gate_name}_clock_inverter"]
    set inverted_net [odb::dbNet_create $block "${gate_name}_clock"]
    $inverted_net setSigType CLOCK
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation $tap_x $tap_y
    $inverter setPlacementStatus PLACED
    $gate_input connect $inverted_net
    return $inverter
}
