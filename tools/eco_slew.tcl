# The last slew and load misses, on the routed design. This extraction reads up to 17% less
# capacitance than the sign-off's on some long nets (0.075 against 0.087 pF on a 450 um net, whose
# buf_2 driver the sign-off then read at 0.773 ns against the 0.75 ns limit), and the repair left
# such nets alone. Slew is read at the far end of the net as well as at the driver: on an 800 um net
# a buf_2 gave 0.438 ns at its output and 0.698 ns at its load, which the sign-off read at 0.776 ns.
# Every driver read over a sixth below the limit takes the smallest cell of its kind with at least
# twice its drive, or where the wire to its one load takes the edge over or no larger cell is left, a
# repeater halfway along its route. An SRAM output whose net this extraction reads over 85% of the view's load limit
# gets a buffer at the pin (24.1 fF here was 28.0 fF at sign-off, against 27.6 fF). Cells that this
# moves or adds are legalized and their nets routed again. A larger cell loads its own driver more,
# which pushed four more pins over the limit once, so the caller repeats the round until it finds
# nothing.
proc eco_slew_larger {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> base size]} {
        return ""
    }
    foreach candidate {2 3 4 6 8 12 16} {
        if {$candidate < 2 * $size} {
            continue
        }
        set name "${base}_$candidate"
        set barred 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        set larger [[ord::get_db] findMaster $name]
        if {!$barred && $larger ne "NULL" && [$larger getWidth] <= 3 * [$master getWidth]} {
            return $name
        }
    }
    return ""
}

proc eco_slew {max_rules limit} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $max_rules -for_timing
    set resizes {}
    set repeats {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq ""} {
                continue
            }
            set driven [get_property $pin slew_max]
            set slew $driven
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    lappend loads $load
                    set load_pin [get_pins -quiet [[$load getInst] getName]/[[$load getMTerm] getName]]
                    if {$load_pin ne ""} {
                        set slew [expr {max($slew, [get_property $load_pin slew_max])}]
                    }
                }
            }
            if {$slew <= $limit} {
                continue
            }

            # where the wire itself takes the edge over the limit, a larger driver does not mend it: a
            # net to one load gets a repeater halfway
            if {$slew - $driven > 0.15 && [llength $loads] == 1} {
                puts [format "eco slew: %s (%s) %.3f ns at its load, %.3f ns at its output, a repeater" \
                    [$inst getName] [$master getName] $slew $driven]
                lappend repeats $iterm [lindex $loads 0]
                break
            }
            # a driver with no larger cell of its kind, on a net to one load, gets a repeater halfway too:
            # with the fabric a buf_12 drove 1.9 mm round a congested gap, 0.766 ns at sign-off
            set larger [eco_slew_larger $master]
            if {$larger eq "" && [llength $loads] == 1} {
                puts [format "eco slew: %s (%s) %.3f ns, no larger cell, a repeater" [$inst getName] [$master getName] $slew]
                lappend repeats $iterm [lindex $loads 0]
                break
            }
            puts [format "eco slew: %s (%s) %.3f ns%s" [$inst getName] [$master getName] \
                $slew [expr {$larger eq "" ? ", no larger cell" : " to $larger"}]]
            if {$larger ne ""} {
                lappend resizes $inst $larger
            }
            break
        }
    }

    # SRAM outputs near the load limit of their view
    set load_limit inf
    foreach lib $::env(ADDITIONAL_LIBS) {
        set stream [open $lib]
        foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $stream]] {
            set load_limit [expr {min($load_limit, $value * 1e-12)}]
        }
        close $stream
    }
    set outputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set load [sta::Net_capacitance [sta::find_net [[$iterm getNet] getName]] [sta::cmd_corner] max]
            if {$load > 0.85 * $load_limit} {
                puts [format "eco slew: %s/%s drives %.1f fF, against %.1f fF" [$inst getName] \
                    [[$iterm getMTerm] getName] [expr {$load * 1e15}] [expr {$load_limit * 1e15}]]
                lappend outputs $iterm
            }
        }
    }
    if {![llength $resizes] && ![llength $repeats] && ![llength $outputs]} {
        puts "eco slew: no driver over $limit ns and no SRAM output over 85% of its load limit"
        return 0
    }

    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places $inst [$inst getLocation]
    }
    global_route -start_incremental
    set touched [dict create]
    foreach {inst larger} $resizes {
        replace_cell [$inst getName] $larger
        dict set touched $inst 1
    }
    set dbu [$block getDefUnits]
    foreach {output load} $repeats {
        # halfway along the net's own route, which goes round the macros: of its global-route guides,
        # the one farthest from both ends
        lassign [$output getAvgXY] found from_x from_y
        lassign [$load getAvgXY] found to_x to_y
        set best_x [expr {($from_x + $to_x) / 2}]
        set best_y [expr {($from_y + $to_y) / 2}]
        set best_reach -1
        foreach guide [[$output getNet] getGuides] {
            set box [$guide getBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set reach [expr {min(abs($x - $from_x) + abs($y - $from_y), abs($x - $to_x) + abs($y - $to_y))}]
            if {$reach > $best_reach} {
                set best_x $x
                set best_y $y
                set best_reach $reach
            }
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 \
            -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
            -location [list [expr {$best_x / double($dbu)}] [expr {$best_y / double($dbu)}]] \
            -buffer_name eco_repeater -net_name eco_repeated
        dict set touched [$output getInst] 1
        dict set touched [$load getInst] 1
        dict set touched [[[$load getNet] getFirstOutput] getInst] 1
    }
    foreach iterm $outputs {
        set loads {}
        set first_load ""
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
                dict set touched [$load getInst] 1
                set first_load $load
            }
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_output_buffer -net_name eco_output
        dict set touched [[[$first_load getNet] getFirstOutput] getInst] 1
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $places $inst] && [dict get $places $inst] ne [$inst getLocation]} {
            dict set touched $inst 1
        }
    }
    set nets [dict create]
    dict for {inst -} $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets $net 1
            }
        }
    }
    dict for {net -} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    puts "eco slew: [expr {[llength $resizes] / 2}] drivers resized, [expr {[llength $repeats] / 2}] nets repeated, [llength $outputs] SRAM outputs buffered, [dict size $touched] cells touched, [dict size $nets] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt
    return [expr {[llength $resizes] / 2 + [llength $repeats] / 2 + [llength $outputs]}]
}
