# usage: DEF=placed.def STAGE=placed MACRO_LEFS="..." openroad -exit scripts/check_floorplan.tcl
# STAGE=floorplan holds the utilization to its starting target, and STAGE=placed allows for repair and checks the pins
# and the spare-cell fabric. STAGE=final also compares the fabric with the placed layout (PLACED_DEF) and the
# function's own cells with release 1.2's. STAGE=eco reads a metal-only change of the final layout: the spares it
# uses are reported instead of failed, and every cell is compared with the base's final DEF (BASE_DEF).
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set failures 0

proc verdict {pass item detail} {
    global failures
    if {$pass} {
        puts "PASS  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr failures
    }
}

proc setting {name} {
    set file [open flow/config.mk]
    set text [read $file]
    close $file
    if {[regexp -line "^export $name = (.*)$" $text -> value]} {
        return [string trim $value]
    }
    return ""
}

# targets
set stage $::env(STAGE)
set utilization_target [setting CORE_UTILIZATION]
set utilization_tolerance 3.0
# buffers and resized cells of placement repair may add this many points
set repair_allowance 10.0
set edge_clearance 20.0
set macro_gap 40.0
# keep-out beside a macro where it faces another one; rows narrower than the shortest piece are dropped
set side_halo 20.0
set row_min_width 15.0
set orientations {
    u_level_ram0.u_sram MX u_level_ram1.u_sram MX
    u_coef_ram0.u_sram R0 u_coef_ram1.u_sram R0 u_coef_ram2.u_sram R0
    u_stats_ram.u_sram R0 u_curve_ram.u_sram MX u_grid_ram.u_sram R0
}
set sides {
    vin_* west pix_clk west pix_rst_n west scan_clk west
    vout_* east
    cfg_* notch
    led_* north
    scan_* south
}

# outline: the core's bounding box and its notch, from the die's inner vertex
set die [$block getDieArea]
set core [$block getCoreArea]
set notch_x ""
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [expr {$x / $dbu}]
        set notch_y [expr {$y / $dbu}]
    }
}
verdict [expr {$notch_x ne ""}] outline "an L with its notch at the north-east corner"
if {$notch_x eq ""} {
    exit 1
}
set margin_x [expr {([$core xMin] - [$die xMin]) / $dbu}]
set margin_y [expr {([$core yMin] - [$die yMin]) / $dbu}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [$inst getPlacementStatus]]
    }
}
verdict [expr {[llength $macros] == [dict size $orientations]}] macro_count "[llength $macros] macros"

foreach macro $macros {
    lassign $macro name orientation x0 y0 x1 y1 status
    set expected [expr {[dict exists $orientations $name] ? [dict get $orientations $name] : "none"}]
    verdict [expr {$orientation eq $expected}] orientation "$name is $orientation, $expected expected"
    verdict [expr {$status in {FIRM FIXED LOCKED COVER}}] macro_fixed "$name is $status"

    set clear [expr {min($x0 - [$core xMin] / $dbu, $y0 - [$core yMin] / $dbu, [$core xMax] / $dbu - $x1, [$core yMax] / $dbu - $y1)}]
    if {$x1 > $core_notch_x - $edge_clearance && $y1 > $core_notch_y - $edge_clearance} {
        set clear [expr {min($clear, max($core_notch_x - $x1, $core_notch_y - $y1))}]
    }
    verdict [expr {$clear >= $edge_clearance - 0.005}] edge_clearance [format "%s stands %.2f um inside the core edge" $name $clear]
}

for {set first 0} {$first < [llength $macros]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        lassign [lindex $macros $first] name_a - ax0 ay0 ax1 ay1
        lassign [lindex $macros $second] name_b - bx0 by0 bx1 by1
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
        if {$gap < 100.0} {
            verdict [expr {$gap >= $macro_gap - 0.005}] macro_gap [format "%s to %s: %.2f um" $name_a $name_b $gap]
        }
    }
}

# halos: the side halo between macros, and the whole strip out to a core edge nearer than a row piece
set core_left [expr {[$core xMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set halos {}
foreach macro $macros {
    lassign $macro - - x0 y0 x1 y1
    set left [expr {$x0 - $side_halo}]
    if {$left - $core_left < $row_min_width} {
        set left $core_left
    }
    set right [expr {$x1 + $side_halo}]
    if {$core_right - $right < $row_min_width} {
        set right $core_right
    }
    lappend halos [list $left [expr {$y0 - $edge_clearance}] $right [expr {$y1 + $edge_clearance}]]
}

# standard cells: none in a halo, and the area over the rows. The spare-cell fabric's area is counted
# apart, and in the final layout filler cells are left out.
set cell_area 0.0
set fabric_area 0.0
set in_halo 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *__fill_* [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_g* [$inst getName]]} {
        set fabric_area [expr {$fabric_area + $area}]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            incr in_halo
        }
    }
}
verdict [expr {$in_halo == 0}] halo "$in_halo standard cells inside a macro halo"

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($dbu * $dbu)}]
}
# the bound is on the function's cells. The fabric's cells are fixed and route only tie stubs, so they
# take no share of the room that placement, repair and the router need, and are reported apart.
set utilization [expr {100.0 * ($cell_area - $fabric_area) / $row_area}]
set with_fabric [expr {100.0 * $cell_area / $row_area}]
if {$stage eq "floorplan"} {
    set pass [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}]
} else {
    set pass [expr {$utilization <= $utilization_target + $repair_allowance}]
}
# the final layout adds the clock trees and the repairs, which the sign-off's cell area goal bounds
if {$stage in {final eco}} {
    puts [format "utilization: %.1f%% of %.0f um2 of rows at the %s (cells and taps %.0f um2), not bound here" \
        $utilization $row_area [expr {$stage eq "eco" ? "change" : "final layout"}] [expr {$cell_area - $fabric_area}]]
} else {
    verdict $pass utilization [format "%.1f%% of %.0f um2 of rows at the %s (cells and taps %.0f um2), %s%% at the start" \
        $utilization $row_area $stage [expr {$cell_area - $fabric_area}] $utilization_target]
}
if {$fabric_area > 0} {
    puts [format "fabric: %.1f%% of the rows with the spare cells (%.0f um2 more), not bound: they are fixed and route only tie stubs" \
        $with_fabric $fabric_area]
}

if {$stage ne "floorplan"} {
    source scripts/check_spares.tcl
}

# pins by interface, once they are all placed
set right [expr {[$die xMax] / $dbu}]
set top [expr {[$die yMax] / $dbu}]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$stage eq "floorplan" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set found ""
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} {
            continue
        }
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            if {$x < 2.0} {
                set found west
            } elseif {$x > $right - 2.0 && $y < $notch_y} {
                set found east
            } elseif {$y > $top - 2.0 && $x < $notch_x} {
                set found north
            } elseif {$y < 2.0} {
                set found south
            } elseif {($x > $notch_x - 2.0 && $x < $notch_x && $y > $notch_y) ||
                      ($y > $notch_y - 2.0 && $y < $notch_y && $x > $notch_x)} {
                set found notch
            } else {
                set found inside
            }
        }
    }
    if {$found ne $expected} {
        verdict 0 pin_side "$name is on the [expr {$found eq {} ? {unplaced} : $found}] side, $expected expected"
    }
}
if {$stage ne "floorplan"} {
    verdict 1 pin_side "every other port lies on the side of its interface"
}

# routing layers
set max_layer [setting MAX_ROUTING_LAYER]
set min_layer [setting MIN_ROUTING_LAYER]
verdict [expr {$max_layer eq "met4" && $min_layer eq "met1"}] layer_settings "signals on $min_layer to $max_layer"
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer met4] getRoutingLevel]
set above 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set layer [$box getTechLayer]
            } elseif {[$box getTechVia] ne "NULL"} {
                set layer [[$box getTechVia] getTopLayer]
            } else {
                set layer [[$box getBlockVia] getTopLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr above
            }
        }
    }
}
verdict [expr {$above == 0}] layers "$above supply shapes or pins above met4"

puts [format "outline: die %.2f x %.2f um, notch %.2f x %.2f um" $right $top [expr {$right - $notch_x}] [expr {$top - $notch_y}]]
if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
