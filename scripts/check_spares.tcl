# The spare-cell fabric, checked by scripts/check_floorplan.tcl on the layout it reads: the groups are
# whole, fixed and tied, none stands near an SRAM pin face, and no standard-cell site is far from a group
# or from a spare flip-flop. On the final layout the fabric must be where placement left it, and the
# function's own cells within 0.5% of release 1.2's. Uses the check's block, dbu, stage, notch and verdict.
source flow/spare_rule.tcl

# longest route from a site to the fabric, on a grid over the core that runs round the macros and the notch.
# The plan's figure is about 200 um. In a denser region half the pitch along (75 um) and three quarters of a
# channel across (about 49 um) give 124 um; the bound there is the dense pitch, 150 um, since a group missing
# from the region takes the distance to 200 um or more.
set spare_grid 5.0
set spare_bound 200.0
set spare_dense_bound 150.0
# release 1.2's cell_area_um2 by the sign-off, the function's cells alone
set release_cell_area 344513.0
set release_tolerance 0.5

set expected [dict create]
foreach {name cell} $::spare_cells {
    dict set expected $name sky130_fd_sc_hd__$cell
}
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g([0-9]+)_(.+)$} [$inst getName] -> number name]} {
        dict lappend groups $number [list $name $inst]
    }
}

# each group whole, fixed, every input on its tie nets (the reset high), no output connected. In a change's
# layout a spare with an input on another net or an output connected is used, not faulty.
set faults {}
array unset used_spares
set spare_cells 0
set flops {}
dict for {number members} $groups {
    set names {}
    set low [$block findNet spare_g${number}_lo]
    set high [$block findNet spare_g${number}_hi]
    foreach member $members {
        lassign $member name inst
        incr spare_cells
        lappend names $name
        set master [[$inst getMaster] getName]
        if {![dict exists $expected $name] || [dict get $expected $name] ne $master} {
            lappend faults "[$inst getName] is $master"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "[$inst getName] is [$inst getPlacementStatus]"
        }
        if {[string match *__sdf* $master]} {
            lappend flops $inst
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set tie [expr {$pin in $::spare_tie_high ? $high : $low}]
                if {$stage eq "eco" && $net ne "NULL" && $net ne $tie} {
                    set used_spares([$inst getName]) $master
                } elseif {$tie eq "NULL" || $net ne $tie} {
                    lappend faults "[$inst getName]/$pin is not tied"
                }
            } elseif {[$iterm isOutputSignal]} {
                set tie [expr {$name ne "tie" ? "NULL" : $pin eq "LO" ? $low : $high}]
                if {$stage eq "eco" && $net ne "NULL" && $net ne $tie} {
                    set used_spares([$inst getName]) $master
                } elseif {$net ne $tie} {
                    lappend faults "[$inst getName]/$pin drives [expr {$net eq {NULL} ? {nothing} : [$net getName]}]"
                }
            }
        }
    }
    if {[lsort $names] ne [lsort [dict keys $expected]]} {
        lappend faults "group $number holds [llength $names] cells"
    }
    foreach net [list $low $high] {
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[string match spare_g${number}_* [[$iterm getInst] getName]]} {
                continue
            }
            if {$stage eq "eco"} {
                set used_spares(spare_g${number}_tie) [dict get $expected tie]
            } else {
                lappend faults "[$net getName] reaches [[$iterm getInst] getName]"
            }
        }
    }
}
set group_count [dict size $groups]
set share [expr {$cell_area > 0 ? 100.0 * $fabric_area / $cell_area : 0}]
set whole [expr {$stage eq "eco" ? ", each whole and fixed, the cells left tied" : ", each whole, fixed and tied, no output connected"}]
verdict [expr {$group_count > 0 && [llength $faults] == 0}] spare_groups [format \
    "%d groups, %d cells, %.0f um2, %.2f%% of the standard-cell area%s" $group_count $spare_cells $fabric_area $share \
    [expr {[llength $faults] ? ": [join [lrange $faults 0 5] {, }][expr {[llength $faults] > 6 ? " and [expr {[llength $faults] - 6}] more" : ""}]" : $whole}]]
puts [format "fabric: %d spare flip-flops, left out of the scan chains by name (clock pins tied low)" [llength $flops]]

# spares used by the change and left, by cell
if {$stage eq "eco"} {
    set used_list [lmap name [lsort [array names used_spares]] {
        string cat $name " " [string map {sky130_fd_sc_hd__ {}} $used_spares($name)]
    }]
    puts [format "spares used: %d of %d cells%s" [llength $used_list] $spare_cells \
        [expr {[llength $used_list] ? ": [join $used_list {, }]" : ""}]]
    set left [dict create]
    dict for {number members} $groups {
        foreach member $members {
            lassign $member name inst
            if {![info exists used_spares([$inst getName])]} {
                dict incr left [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
            }
        }
    }
    puts [format "spares left: %d cells, %s" [expr {$spare_cells - [llength $used_list]}] \
        [join [lmap {cell count} [lsort -stride 2 $left] {string cat $count " " $cell}] {, }]]
}

# none within 10 um of an SRAM pin face
set faces [spare_pin_faces $block]
set nearest inf
foreach member [concat {*}[dict values $groups]] {
    set box [[lindex $member 1] getBBox]
    set nearest [expr {min($nearest, [spare_face_distance $faces [$box xMin] [$box yMin] [$box xMax] [$box yMax]])}]
}
verdict [expr {$nearest >= $::spare_pin_clearance}] spare_pin_faces [format \
    "nearest spare cell %.1f um from an SRAM pin face (at least %.0f um)" $nearest $::spare_pin_clearance]

# route distance: a breadth-first walk over the grid, four ways, round the macros and out of the notch
set core_box [$block getCoreArea]
set gx0 [expr {[$core_box xMin] / $dbu}]
set gy0 [expr {[$core_box yMin] / $dbu}]
set nx [expr {int(ceil(([$core_box xMax] / $dbu - $gx0) / $spare_grid))}]
set ny [expr {int(ceil(([$core_box yMax] / $dbu - $gy0) / $spare_grid))}]
proc grid_cell {x y} {
    global gx0 gy0 spare_grid nx ny
    set i [expr {min($nx - 1, max(0, int(($x - $gx0) / $spare_grid)))}]
    set j [expr {min($ny - 1, max(0, int(($y - $gy0) / $spare_grid)))}]
    return [expr {$j * $nx + $i}]
}
set blocked [lrepeat [expr {$nx * $ny}] 0]
set site [lrepeat [expr {$nx * $ny}] 0]
for {set j 0} {$j < $ny} {incr j} {
    set y [expr {$gy0 + ($j + 0.5) * $spare_grid}]
    for {set i 0} {$i < $nx} {incr i} {
        set x [expr {$gx0 + ($i + 0.5) * $spare_grid}]
        if {$x > $notch_x && $y > $notch_y} {
            lset blocked [expr {$j * $nx + $i}] 1
        }
    }
}
foreach macro $macros {
    lassign $macro - - x0 y0 x1 y1
    for {set j 0} {$j < $ny} {incr j} {
        set y [expr {$gy0 + ($j + 0.5) * $spare_grid}]
        if {$y <= $y0 || $y >= $y1} {
            continue
        }
        for {set i 0} {$i < $nx} {incr i} {
            set x [expr {$gx0 + ($i + 0.5) * $spare_grid}]
            if {$x > $x0 && $x < $x1} {
                lset blocked [expr {$j * $nx + $i}] 1
            }
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set j0 [expr {int(ceil(([$box yMin] / $dbu - $gy0) / $spare_grid - 0.5))}]
    set j1 [expr {int(floor(([$box yMax] / $dbu - $gy0) / $spare_grid - 0.5))}]
    set i0 [expr {int(ceil(([$box xMin] / $dbu - $gx0) / $spare_grid - 0.5))}]
    set i1 [expr {int(floor(([$box xMax] / $dbu - $gx0) / $spare_grid - 0.5))}]
    for {set j [expr {max(0, $j0)}]} {$j <= min($j1, $ny - 1)} {incr j} {
        for {set i [expr {max(0, $i0)}]} {$i <= min($i1, $nx - 1)} {incr i} {
            lset site [expr {$j * $nx + $i}] 1
        }
    }
}
proc route_distances {sources} {
    global nx ny blocked spare_grid
    set distance [lrepeat [expr {$nx * $ny}] -1]
    set queue {}
    foreach inst $sources {
        set box [$inst getBBox]
        set cell [grid_cell [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
        if {[lindex $distance $cell] < 0} {
            lset distance $cell 0
            lappend queue $cell
        }
    }
    set head 0
    while {$head < [llength $queue]} {
        set cell [lindex $queue $head]
        incr head
        set next [expr {[lindex $distance $cell] + 1}]
        set i [expr {$cell % $nx}]
        set neighbours {}
        if {$i > 0} {lappend neighbours [expr {$cell - 1}]}
        if {$i < $nx - 1} {lappend neighbours [expr {$cell + 1}]}
        if {$cell >= $nx} {lappend neighbours [expr {$cell - $nx}]}
        if {$cell < ($ny - 1) * $nx} {lappend neighbours [expr {$cell + $nx}]}
        foreach neighbour $neighbours {
            if {[lindex $distance $neighbour] < 0 && ![lindex $blocked $neighbour]} {
                lset distance $neighbour $next
                lappend queue $neighbour
            }
        }
    }
    return $distance
}
# the longest distance over the sites, in um, with the site; within an interval of one stretch if given
proc longest_route {distance {stretch {}} {low {}} {high {}}} {
    global nx ny site spare_grid gx0 gy0
    set longest -1
    set where ""
    set unreached 0
    for {set cell 0} {$cell < $nx * $ny} {incr cell} {
        if {![lindex $site $cell]} {
            continue
        }
        set x [expr {$gx0 + ($cell % $nx + 0.5) * $spare_grid}]
        set y [expr {$gy0 + ($cell / $nx + 0.5) * $spare_grid}]
        if {$stretch ne ""} {
            lassign $stretch x0 y0 x1 y1
            set along [expr {$x1 - $x0 >= $y1 - $y0 ? $x : $y}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1 || $along < $low || $along > $high} {
                continue
            }
        }
        set steps [lindex $distance $cell]
        if {$steps < 0} {
            incr unreached
        } elseif {$steps > $longest} {
            set longest $steps
            set where [format "%.0f %.0f" $x $y]
        }
    }
    return [list [expr {$longest * $spare_grid}] $where $unreached]
}

set group_insts [lmap member [concat {*}[dict values $groups]] {lindex $member 1}]
if {[llength $group_insts]} {
    set to_group [route_distances $group_insts]
    lassign [longest_route $to_group] longest where unreached
    verdict [expr {$unreached == 0 && $longest <= $spare_bound}] spare_distance [format \
        "longest route from a site to a group %.0f um, at %s um (at most %.0f)%s" $longest $where $spare_bound \
        [expr {$unreached ? ", $unreached grid points unreached" : ""}]]
    lassign [longest_route [route_distances $flops]] longest where unreached
    verdict [expr {$unreached == 0 && $longest <= $spare_bound}] spare_flop_distance [format \
        "longest route from a site to a spare flip-flop %.0f um, at %s um (at most %.0f)" $longest $where $spare_bound]

    # the distance map by stretch of row area
    set stretches [spare_stretches $block]
    foreach stretch $stretches {
        set stretch [lmap value $stretch {expr {$value / $dbu}}]
        lassign $stretch x0 y0 x1 y1
        set groups_in 0
        foreach inst $group_insts {
            if {[string match *_tie [$inst getName]]} {
                lassign [$inst getLocation] x y
                set x [expr {$x / $dbu}]
                set y [expr {$y / $dbu}]
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    incr groups_in
                }
            }
        }
        lassign [longest_route $to_group $stretch -inf inf] longest where unreached
        puts [format "fabric: stretch %.1f to %.1f, %.1f to %.1f um: %d groups, longest route to a group %.0f um at %s um" \
            $x0 $x1 $y0 $y1 $groups_in $longest $where]
    }

    # the denser regions, found again on this layout as the fabric stage found them
    dict for {index intervals} [spare_dense_intervals $block $stretches] {
        set stretch [lmap value [lindex $stretches $index] {expr {$value / $dbu}}]
        foreach interval $intervals {
            lassign $interval low high region
            lassign [longest_route $to_group $stretch [expr {$low / $dbu}] [expr {$high / $dbu}]] longest where unreached
            verdict [expr {$unreached == 0 && $longest <= $spare_dense_bound}] spare_region [format \
                "%s, %.0f to %.0f um: longest route to a group %.0f um, at %s um (at most %.0f)" \
                $region [expr {$low / $dbu}] [expr {$high / $dbu}] $longest $where $spare_dense_bound]
        }
    }
} else {
    verdict 0 spare_distance "no spare group"
}

# the final layout: every spare where placement left it, and the function's own cells against release 1.2's.
# A change's layout is held to the base's final layout instead.
if {$stage in {final eco}} {
    set placed [dict create]
    set stream [open [expr {$stage eq "eco" ? $::env(BASE_DEF) : $::env(PLACED_DEF)}]]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*- (spare_g\S+) (\S+) \+ (FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master - x y orient]} {
            dict set placed $name [list $master $x $y $orient]
        }
    }
    close $stream
    set changed {}
    foreach inst $group_insts {
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        set name [$inst getName]
        set before [expr {[dict exists $placed $name] ? [dict get $placed $name] : "none"}]
        if {[lrange $before 0 2] ne [lrange $now 0 2]} {
            lappend changed "$name $before -> $now"
        }
    }
    set reference [expr {$stage eq "eco" ? "base" : "placed layout"}]
    verdict [expr {[dict size $placed] == [llength $group_insts] && [llength $changed] == 0}] spare_unchanged [format \
        "%d of %d spare cells of the %s kept master and place%s" [expr {[llength $group_insts] - [llength $changed]}] \
        [dict size $placed] $reference [expr {[llength $changed] ? ": [join [lrange $changed 0 3] {, }]" : ""}]]

    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[string match *__tapvpwrvgnd* [[$inst getMaster] getName]]} {
            set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / ($dbu * $dbu)}]
        }
    }
    set function_area [expr {$cell_area - $tap_area - $fabric_area}]
    set growth [expr {100.0 * ($function_area / $release_cell_area - 1.0)}]
    verdict [expr {abs($growth) <= $release_tolerance}] function_area [format \
        "the function's cells %.0f um2, %+.2f%% against release 1.2's %.0f (within %.1f%%); with the fabric %.0f um2" \
        $function_area $growth $release_cell_area $release_tolerance [expr {$function_area + $fabric_area}]]
}

# a metal-only change: every cell of the base keeps master, place and orientation, and none is added
if {$stage eq "eco"} {
    set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
    set base [dict create]
    set unparsed {}
    set inside 0
    set stream [open $::env(BASE_DEF)]
    while {[gets $stream line] >= 0} {
        if {!$inside} {
            set inside [regexp {^COMPONENTS } $line]
            continue
        }
        if {[regexp {^END COMPONENTS} $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;$} $line -> name master x y orient]} {
            dict set base $name [list $master $x $y [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]]
        } elseif {[string trim $line] ne ""} {
            lappend unparsed [string trim $line]
        }
    }
    close $stream
    set total [dict size $base]
    set changed {}
    set added {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base $name]} {
            lappend added $name
            continue
        }
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
        if {$now ne [dict get $base $name]} {
            lappend changed "$name [dict get $base $name] -> $now"
        }
        dict unset base $name
    }
    set removed [dict keys $base]
    set faults [concat $changed [lmap name $added {string cat $name " added"}] [lmap name $removed {string cat $name " removed"}] \
        [lmap line $unparsed {string cat "unread line of the base: " $line}]]
    verdict [expr {$total > 0 && [llength $faults] == 0}] cells_unchanged [format \
        "%d of %d cells of the base kept master, place and orientation, %d added, %d removed%s" \
        [expr {$total - [llength $changed] - [llength $removed]}] $total [llength $added] [llength $removed] \
        [expr {[llength $faults] ? ": [join [lrange $faults 0 3] {, }]" : ""}]]
}
