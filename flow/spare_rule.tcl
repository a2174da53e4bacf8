# The spare-cell fabric's group and placement rule, shared by the fabric stage (flow/spare_cells.tcl) and
# the floorplan check (scripts/check_floorplan.tcl), which finds the regions again on the layout it checks.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDefUnits]

# the group, in the order the cells stand in their two rows: the flip-flops and the wider cells in the
# first row, the tie cell in the second with a free site on each side (conb_1 beside some cells breaks
# the n-well implant rule npc.2)
set ::spare_cells {
    dfr0 sdfrtp_1 dfx0 sdfxtp_1 mux0 mux2_2 inv0 inv_2 inv1 inv_2 diode0 diode_2
    xor0 xor2_2 nand0 nand2_2 nand1 nand2_2 nor0 nor2_2 nor1 nor2_2 tie conb_1
    and0 and2_2 aoi0 a21oi_2 oai0 o21ai_2 buf0 buf_4 inv2 inv_2 inv3 inv_2
}
set ::spare_first_row {dfr0 dfx0 mux0 inv0 inv1 diode0}
# inputs tied high: the asynchronous reset, active low
set ::spare_tie_high {RESET_B}

# the rule
set ::spare_pitch 300.0
set ::spare_dense_pitch 150.0
set ::spare_pin_clearance 10.0
# groups stand a quarter of the way across each stretch from its south or west edge. On the middle line the
# placement round them gave clock trees of 540 cells where release 1.2's had 444, and the function's cells
# ended 1.36% over release 1.2's; a quarter of the way across, 450 cells and 0.23% (runs/22_spare_trial.rst)
set ::spare_across 0.25
# row area narrower than this belongs to the channel beside it and gets no group of its own
set ::spare_min_span 25.0
# the regions where late changes are most likely, by the units whose cells they hold
set ::spare_regions {
    "register file" {u_register_file}
    "level unit and MAC lanes" {u_level_unit u_spread_engine}
    "streamer and driver link" {u_level_streamer u_driver_link}
    "pixel path" {u_pixel_path}
}
# a region is the middle half of its units' named cells, in the stretch of row area that holds most of them
set ::spare_region_quantile 0.25

proc spare_um {value} {
    return [expr {$value / double($::spare_dbu)}]
}

# stretches of row area: rows of the same extent in x that follow each other without a gap
proc spare_stretches {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set stretches {}
    foreach row [lsort -integer -index 1 [lsort -integer -index 0 $rows]] {
        lassign $row x0 y0 x1 y1
        set joined 0
        for {set index 0} {$index < [llength $stretches]} {incr index} {
            lassign [lindex $stretches $index] sx0 sy0 sx1 sy1
            if {$sx0 == $x0 && $sx1 == $x1 && $sy1 == $y0} {
                lset stretches $index [list $sx0 $sy0 $sx1 $y1]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend stretches [list $x0 $y0 $x1 $y1]
        }
    }
    return $stretches
}

# faces of each macro that carry signal pins, as {x0 y0 x1 y1} lines in dbu
proc spare_pin_faces {block} {
    set faces {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set sides {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set distances [list [list west [expr {$x - [$box xMin]}]] [list east [expr {[$box xMax] - $x}]] \
                [list south [expr {$y - [$box yMin]}]] [list north [expr {[$box yMax] - $y}]]]
            dict set sides [lindex [lsort -integer -index 1 $distances] 0 0] 1
        }
        foreach side [dict keys $sides] {
            switch $side {
                west {lappend faces [list [$box xMin] [$box yMin] [$box xMin] [$box yMax]]}
                east {lappend faces [list [$box xMax] [$box yMin] [$box xMax] [$box yMax]]}
                south {lappend faces [list [$box xMin] [$box yMin] [$box xMax] [$box yMin]]}
                north {lappend faces [list [$box xMin] [$box yMax] [$box xMax] [$box yMax]]}
            }
        }
    }
    return $faces
}

# distance in um from a box to the nearest pin face
proc spare_face_distance {faces x0 y0 x1 y1} {
    set nearest inf
    foreach face $faces {
        lassign $face fx0 fy0 fx1 fy1
        set dx [expr {max(0, $fx0 - $x1, $x0 - $fx1)}]
        set dy [expr {max(0, $fy0 - $y1, $y0 - $fy1)}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    return [spare_um $nearest]
}

# dense intervals of each stretch, along its long axis, in dbu
proc spare_dense_intervals {block stretches} {
    set intervals [dict create]
    foreach {region units} $::spare_regions {
        set by_stretch [dict create]
        set total 0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            set unit [lindex [split $name .] 0]
            if {$unit ni $units || [[$inst getMaster] isBlock]} {
                continue
            }
            incr total
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            for {set index 0} {$index < [llength $stretches]} {incr index} {
                lassign [lindex $stretches $index] x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    dict lappend by_stretch $index [expr {$x1 - $x0 >= $y1 - $y0 ? $x : $y}]
                    break
                }
            }
        }
        set best ""
        dict for {index positions} $by_stretch {
            if {$best eq "" || [llength $positions] > [llength [dict get $by_stretch $best]]} {
                set best $index
            }
        }
        if {$best eq ""} {
            error "spare cells: no cell of $units lies in the row area"
        }
        set positions [lsort -integer [dict get $by_stretch $best]]
        set count [llength $positions]
        set low [lindex $positions [expr {int($::spare_region_quantile * $count)}]]
        set high [lindex $positions [expr {int((1.0 - $::spare_region_quantile) * $count) - 1}]]
        dict lappend intervals $best [list $low $high $region]
        puts [format "spare cells: region %s: %d of %d named cells in stretch %d (%s), dense from %.1f to %.1f um" \
            $region $count $total $best [join [lmap index [lsort -integer [dict keys $by_stretch]] \
            {format "%d in %d" [llength [dict get $by_stretch $index]] $index}] {, }] [spare_um $low] [spare_um $high]]
    }
    return $intervals
}

# group centres along a stretch: the weighted length counts 1/300 per um, 1/150 in a dense interval,
# the stretch gets that many groups (at least one), and each covers an equal share of it
proc spare_centres {start end dense} {
    set step [expr {round(1.0 * $::spare_dbu)}]
    set weights {}
    set total 0.0
    for {set position $start} {$position < $end} {incr position $step} {
        set pitch $::spare_pitch
        foreach interval $dense {
            lassign $interval low high
            if {$position >= $low && $position <= $high} {
                set pitch $::spare_dense_pitch
            }
        }
        set total [expr {$total + 1.0 / $pitch}]
        lappend weights $total
    }
    set count [expr {max(1, round($total))}]
    set centres {}
    set index 0
    for {set group 0} {$group < $count} {incr group} {
        set aim [expr {($group + 0.5) * $total / $count}]
        while {[lindex $weights $index] < $aim} {
            incr index
        }
        lappend centres [expr {$start + $index * $step}]
    }
    return $centres
}

# fixed cells in each row, as {x0 x1} in dbu by the row's bottom edge: taps, and the groups placed so far
proc spare_obstacles {block} {
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        dict lappend taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
    return $taken
}

# site-aligned places for a row of cells from x, stepping over fixed cells; "" if the row ends first
proc spare_pack {block row x widths gaps} {
    set box [$row getBBox]
    set origin [lindex [$row getOrigin] 0]
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $::spare_taken [$box yMin]] ? [dict get $::spare_taken [$box yMin]] : {}}]
    set places {}
    foreach width $widths gap $gaps {
        set x [expr {$origin + int(ceil(($x + $gap * $site - $origin) / double($site))) * $site}]
        set moved 1
        while {$moved} {
            set moved 0
            foreach obstacle $taken {
                lassign $obstacle o0 o1
                if {$x < $o1 && $x + $width > $o0} {
                    set x [expr {$origin + int(ceil(($o1 - $origin) / double($site))) * $site}]
                    set moved 1
                }
            }
        }
        if {$x + $width > [$box xMax]} {
            return ""
        }
        lappend places $x
        set x [expr {$x + $width + $gap * $site}]
    }
    return $places
}

# the row whose middle is nearest y, within a stretch, with the one above or below it for the second row
proc spare_rows {block stretch y} {
    lassign $stretch x0 y0 x1 y1
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] == $x0 && [$box xMax] == $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            lappend candidates [list $row [$box yMin]]
        }
    }
    set candidates [lsort -integer -index 1 $candidates]
    set best 0
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        set middle [expr {[lindex $candidates $index 1] + [[[lindex $candidates $index 0] getSite] getHeight] / 2}]
        set best_middle [expr {[lindex $candidates $best 1] + [[[lindex $candidates $best 0] getSite] getHeight] / 2}]
        if {abs($middle - $y) < abs($best_middle - $y)} {
            set best $index
        }
    }
    set second [expr {$best + 1 < [llength $candidates] ? $best + 1 : $best - 1}]
    return [list [lindex $candidates $best 0] [lindex $candidates $second 0]]
}

proc spare_place_group {block number stretch x y faces} {
    set db [ord::get_db]
    set names {}
    set masters {}
    foreach {name cell} $::spare_cells {
        lappend names $name
        lappend masters [$db findMaster sky130_fd_sc_hd__$cell]
    }
    lassign [spare_rows $block $stretch $y] first second
    set rows [list $first {} $second {}]
    foreach name $names master $masters {
        set row [expr {$name in $::spare_first_row ? 0 : 2}]
        lset rows [expr {$row + 1}] [concat [lindex $rows [expr {$row + 1}]] [list [list $name $master]]]
    }

    # both rows start so that the wider one is centred on x
    set placed {}
    set spans {}
    foreach {row cells} $rows {
        set width 0
        foreach cell $cells {
            set width [expr {$width + [[lindex $cell 1] getWidth]}]
        }
        lappend spans $width
    }
    set widest [tcl::mathfunc::max {*}$spans]
    set row_box [$first getBBox]
    set start [expr {max([$row_box xMin], min($x - $widest / 2, [$row_box xMax] - $widest - 10 * [[$first getSite] getWidth]))}]
    foreach {row cells} $rows {
        set widths {}
        set gaps {}
        set after_tie 0
        foreach cell $cells {
            lappend widths [[lindex $cell 1] getWidth]
            lappend gaps [expr {[lindex $cell 0] eq "tie" || $after_tie ? 1 : 0}]
            set after_tie [expr {[lindex $cell 0] eq "tie"}]
        }
        set places [spare_pack $block $row $start $widths $gaps]
        if {$places eq ""} {
            error "spare cells: group $number does not fit its row at [spare_um $start] um"
        }
        set orient [$row getOrient]
        set row_y [lindex [$row getOrigin] 1]
        foreach cell $cells place $places {
            lassign $cell name master
            set inst [odb::dbInst_create $block $master [format "spare_g%02d_%s" $number $name]]
            $inst setOrient $orient
            $inst setLocation $place $row_y
            $inst setPlacementStatus FIRM
            dict lappend ::spare_taken $row_y [list $place [expr {$place + [$master getWidth]}]]
            lappend placed $inst
        }
    }

    # ties: every input low, the reset high; no output connected
    set low [odb::dbNet_create $block [format "spare_g%02d_lo" $number]]
    set high [odb::dbNet_create $block [format "spare_g%02d_hi" $number]]
    set tie [$block findInst [format "spare_g%02d_tie" $number]]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach inst $placed {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            $iterm connect [expr {[[$iterm getMTerm] getName] in $::spare_tie_high ? $high : $low}]
        }
        if {![string match *__sdf* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    set nearest inf
    foreach inst $placed {
        set box [$inst getBBox]
        set nearest [expr {min($nearest, [spare_face_distance $faces [$box xMin] [$box yMin] [$box xMax] [$box yMax]])}]
    }
    if {$nearest < $::spare_pin_clearance} {
        error [format "spare cells: group %d stands %.1f um from an SRAM pin face" $number $nearest]
    }
    return $nearest
}

