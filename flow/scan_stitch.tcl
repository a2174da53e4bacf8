set ::scan_block [ord::get_db_block]
set ::scan_dbu [$::scan_block getDefUnits]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

# flops by clock tree, traced from the root muxes through buffers and clock gates
set flops {}
foreach {tree root} {pix u_pix_clock_mux.u_mux cfg u_cfg_clock_mux.u_mux led u_led_clock_mux.u_mux} {
    set queue [list [[[$::scan_block findInst $root] findITerm X] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$iterm isOutputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master findMTerm SCD] ne "NULL"} {
                lassign [$inst getLocation] x y
                lappend flops [list $inst $tree [expr {$x / double($::scan_dbu)}] [expr {$y / double($::scan_dbu)}]]
                continue
            }
            if {![regexp {__(clk)?(buf|inv|sdlclkp|dlclkp)} [$master getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
}
set total [llength $flops]
# the spare flip-flops of the fabric (flow/spare_cells.tcl) stay off the chains: their clock pins are tied
# low until a metal-only change uses one, so no chain could shift through them
set scan_flops 0
foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && ![string match spare_g* [$inst getName]]} {
        incr scan_flops
    }
}
if {$total != $scan_flops} {
    error "scan_stitch: $total of $scan_flops scan flops reached from the clock muxes"
}

# a synchronizer's first stage may not drive a scan output
proc first_stage {inst} {
    regexp {(^|\.)stage(\\?\[[0-9]+\\?\])?\$} [$inst getName]
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

proc clock_net {inst} {
    [$inst findITerm CLK] getNet
}

proc place_near {inst x y} {
    $inst setLocation [expr {round($x * $::scan_dbu)}] [expr {round($y * $::scan_dbu)}]
    $inst setPlacementStatus PLACED
}

proc buffer {name} {
    odb::dbInst_create $::scan_block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] $name
}

# a met2 track on the south edge that no other pin takes
proc south_track {x} {
    set track [expr {round(($x - 0.23) / 0.46) * 0.46 + 0.23}]
    set clash 1
    while {$clash} {
        set clash 0
        foreach taken $::south_pins {
            if {abs($taken - $track) < 2.0} {
                set clash 1
                set track [expr {$track + 0.92}]
                break
            }
        }
    }
    lappend ::south_pins $track
    return $track
}

# pins keep their size, with the lower edge on the die edge and on the manufacturing grid. A pin
# that the floorplan fixed stays where it is.
proc move_pin {bterm x} {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "FIRM"} {
        return
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set width [expr {[$box dx] / double($::scan_dbu)}]
    set height [expr {ceil([$box dy] / 10.0) * 10.0 / $::scan_dbu}]
    place_pin -pin_name [$bterm getName] -layer met2 -location [list [south_track $x] [expr {$height / 2}]] \
        -pin_size [list $width $height]
}

proc compare_tour {a b} {
    foreach index {0 1 2} {
        set left [lindex $a $index]
        set right [lindex $b $index]
        if {$left < $right} {
            return -1
        }
        if {$left > $right} {
            return 1
        }
    }
    return 0
}

set ::south_pins {}
foreach bterm [$::scan_block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            if {[$box yMin] == 0} {
                lappend ::south_pins [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}]
            }
        }
    }
}

# a synchronizer's first stage may feed only its second stage, so the chain takes the second stage
# straight after the first: the pair is one step of the tour, led by the first stage
set entry_of [dict create]
foreach flop $flops {
    dict set entry_of [[lindex $flop 0] getName] $flop
}
set ::second_of [dict create]
set seconds [dict create]
foreach flop $flops {
    set inst [lindex $flop 0]
    if {![first_stage $inst]} {
        continue
    }
    # the second stage's D, through any buffers or inverter pairs that placement put on the way
    set partner ""
    set queue [list [[$inst findITerm Q] getNet]]
    while {[llength $queue] && $partner eq ""} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $entry_of [$load getName]]} {
                set partner [dict get $entry_of [$load getName]]
            } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal)} [[$load getMaster] getName]]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    if {$partner eq ""} {
        error "scan_stitch: no second stage after [$inst getName]"
    }
    if {[lindex $partner 1] ne [lindex $flop 1]} {
        error "scan_stitch: [$inst getName] and its second stage [[lindex $partner 0] getName] are on different trees"
    }
    dict set ::second_of [$inst getName] $partner
    dict set seconds [[lindex $partner 0] getName] 1
}
puts "scan stitch: [dict size $::second_of] synchronizer pairs kept together"

proc with_partner {flop} {
    set name [[lindex $flop 0] getName]
    if {[dict exists $::second_of $name]} {
        return [list $flop [dict get $::second_of $name]]
    }
    return [list $flop]
}

# chain ends: the pix_clk flops nearest the south edge, two a chain from west to east
set ends {}
set others {}
foreach flop [lsort -real -index 3 $flops] {
    if {[dict exists $seconds [[lindex $flop 0] getName]]} {
        continue
    }
    if {[llength $ends] < 2 * $chain_count && [lindex $flop 1] eq "pix" && ![first_stage [lindex $flop 0]]} {
        lappend ends $flop
    } else {
        lappend others $flop
    }
}
set ends [lsort -real -index 2 $ends]

# a tour through the channels between the macro rows, so that few chain wires cross a row: bands split
# at the middle of each macro row, each band walked in lanes of about 20 um, west to east and back
set middles {}
foreach inst [$::scan_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend middles [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu)}]
    }
}
set bounds [lsort -integer -unique $middles]
set lane_height 20.0
set keyed {}
foreach flop $others {
    lassign $flop - - x y
    set band 0
    foreach bound $bounds {
        if {$y >= $bound} {
            incr band
        }
    }
    set lane [expr {int($y / $lane_height)}]
    set sweep [expr {$lane % 2 ? -$x : $x}]
    lappend keyed [list $band [expr {$band % 2 ? -$lane : $lane}] $sweep $flop]
}
set tour {}
foreach entry [lsort -command compare_tour $keyed] {
    lappend tour [lindex $entry 3]
}

# the tour cut into equal pieces, one a chain, each with the pair of ends nearest its middle
set piece_size [expr {double([llength $tour]) / $chain_count}]
set pieces {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set piece [lrange $tour [expr {round($chain * $piece_size)}] [expr {round(($chain + 1) * $piece_size) - 1}]]
    set sum 0.0
    foreach flop $piece {
        set sum [expr {$sum + [lindex $flop 2]}]
    }
    lappend pieces [list [expr {$sum / [llength $piece]}] $piece]
}
set pieces [lsort -real -index 0 $pieces]

set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set piece [lindex $pieces $chain 1]
    lassign [lrange $ends [expr {2 * $chain}] [expr {2 * $chain + 1}]] start finish

    # pix_clk flops in tour order, each other tree in one run where its first flop comes
    set runs(cfg) {}
    set runs(led) {}
    foreach flop $piece {
        if {[lindex $flop 1] ne "pix"} {
            lappend runs([lindex $flop 1]) {*}[with_partner $flop]
        }
    }
    set order [list $start]
    foreach flop $piece {
        set tree [lindex $flop 1]
        if {$tree eq "pix"} {
            lappend order {*}[with_partner $flop]
        } elseif {[llength $runs($tree)]} {
            lappend order {*}$runs($tree)
            set runs($tree) {}
        }
    }
    lappend order $finish

    # each chain's ports move to the south edge below its ends, behind buffers of their own
    set input [$::scan_block findBTerm "scan_in\[$chain\]"]
    move_pin $input [lindex $start 2]
    set source [$input getNet]
    set loads {}
    foreach iterm [$source getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match *buf* [[[lindex $loads 0] getMaster] getName]]} {
        set source [[[lindex $loads 0] findITerm X] getNet]
    } else {
        set input_buffer [buffer "scan_in_buffer_$chain"]
        [$input_buffer findITerm A] connect $source
        set source [odb::dbNet_create $::scan_block "scan_in_buffered_$chain"]
        [$input_buffer findITerm X] connect $source
        place_near $input_buffer [lindex $start 2] 6.0
    }

    # stitch, with a lockup latch wherever the chain changes tree
    set previous ""
    set chain_lockups 0
    foreach flop $order {
        lassign $flop inst tree x y
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        if {$previous eq ""} {
            $scan_data connect $source
        } elseif {[lindex $previous 1] eq $tree} {
            $scan_data connect [q_net [lindex $previous 0]]
        } else {
            set launch [lindex $previous 0]
            set name "scan_lockup_${chain}_$chain_lockups"
            set latch [odb::dbInst_create $::scan_block $lockup_master $name]
            [$latch findITerm D] connect [q_net $launch]
            [$latch findITerm GATE_N] connect [clock_net $launch]
            set latch_net [odb::dbNet_create $::scan_block "${name}_q"]
            [$latch findITerm Q] connect $latch_net
            $scan_data connect $latch_net
            place_near $latch {*}[lrange $previous 2 3]
            incr chain_lockups
        }
        set previous $flop
    }

    # scan_out is tied low in the netlist until here
    set output [$::scan_block findBTerm "scan_out\[$chain\]"]
    move_pin $output [lindex $finish 2]
    set port_net [$output getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match *buf* [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
    } else {
        set tie_net $port_net
        $output disconnect
        set port_net [odb::dbNet_create $::scan_block "scan_out_$chain"]
        $output connect $port_net
        set driver [buffer "scan_out_buffer_$chain"]
        [$driver findITerm X] connect $port_net
    }
    [$driver findITerm A] connect [q_net [lindex $finish 0]]
    place_near $driver [lindex $finish 2] 6.0

    # ties that served only the scan outputs go
    if {$tie_net ne "NULL"} {
        set loads [llength [$tie_net getBTerms]]
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach other [$tie getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] ni {POWER GROUND}} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $tie_net
        }
    }

    incr lockups $chain_lockups
    lappend lengths [expr {[llength $order] + $chain_lockups}]
    puts [format "scan chain %d: %d flops, %d lockup latches, from %s (%.0f, %.0f) to %s (%.0f, %.0f)" \
        $chain [llength $order] $chain_lockups [[lindex $start 0] getName] {*}[lrange $start 2 3] \
        [[lindex $finish 0] getName] {*}[lrange $finish 2 3]]
}
puts "scan chains: $chain_count, lengths [join $lengths {, }], $lockups lockup latches, $total flops"
