# The last slew misses, by resizing on the routed design. This extraction reads up to 17% less
# capacitance than the sign-off's on some long nets (0.075 against 0.087 pF on a 450 um net, whose
# buf_2 driver the sign-off then read at 0.773 ns against the 0.75 ns limit), and the repair left
# such drivers alone. Every driver read over a sixth below the limit takes the smallest cell of its
# kind with at least twice its drive; cells that this moves are legalized and their nets routed again.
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
            if {$pin eq "" || [get_property $pin slew_max] <= $limit} {
                continue
            }
            set larger [eco_slew_larger $master]
            puts [format "eco slew: %s (%s) %.3f ns%s" [$inst getName] [$master getName] \
                [get_property $pin slew_max] [expr {$larger eq "" ? ", no larger cell" : " to $larger"}]]
            if {$larger ne ""} {
                lappend resizes $inst $larger
            }
            break
        }
    }
    if {![llength $resizes]} {
        puts "eco slew: no driver over $limit ns"
        return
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
    puts "eco slew: [expr {[llength $resizes] / 2}] drivers resized, [dict size $touched] cells touched, [dict size $nets] nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_slew_drc.rpt
}
