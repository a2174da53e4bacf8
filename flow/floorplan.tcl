source $::env(LDIM_ROOT)/flow/scan_replace.tcl

# standard-cell area with scan flops, for the starting utilization with taps
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap_share [expr {0.46 / 28.0}]

# macro sizes
set master_2k [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set master_1k [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set width_2k [expr {[$master_2k getWidth] / double($dbu)}]
set height_2k [expr {[$master_2k getHeight] / double($dbu)}]
set width_1k [expr {[$master_1k getWidth] / double($dbu)}]

# the halo keeps rows out of the strip between a macro and the core edge, where they would be too short
# for taps. Facing another macro it is 20 um on the east and west faces too, so the 40 um gaps hold no
# rows and keep all their tracks for the wires between channels A and B.
set halo 20.0
set side_halo 20.0
set gap 40.0
set row_min_width 15.0

# the die margin, on every face of the L, is a whole number of sites and rows
set margin_x [expr {11 * 0.46}]
set margin_y [expr {2 * 2.72}]

# fixed channels: S below the bottom row, N above the top row, and the register file's column east
# of level 1 at the inner corner. Channels A and B take the rest of the row area alike.
set channel_s 60.0
set channel_n 60.0
set corner_column 60.0
set core_width [expr {ceil((2 * $halo + 3 * $width_2k + 2 * $gap) / 0.46 + 2) * 0.46}]
set notch_x [expr {ceil(($halo + 2 * $width_2k + $gap + $halo + $corner_column) / 0.46) * 0.46}]
set columns [list $halo [expr {$halo + $width_2k + $gap}] [expr {$halo + 2 * ($width_2k + $gap)}]]

# the top edge of each macro row sits 0.8 um above a multiple of 6.9 um, where the router reaches
# the macros' top pins without overflow
proc snap_row {bottom height offset} {
    set top [expr {ceil(($offset + $bottom + $height - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {round(($top - $height - $offset) * 200.0) / 200.0}]
}

# the L: a rectangle with the MCU subsystem in its north-east notch
proc outline {left bottom right top notch_x notch_y} {
    return [list $left $bottom $right $bottom $right $notch_y $notch_x $notch_y $notch_x $top $left $top]
}

# row area outside the macro halos, in pieces as the tap step cuts them
proc free_rows {block halo_x halo_y min_width} {
    set dbu [$block getDefUnits]
    set margin_x [expr {round($halo_x * $dbu)}]
    set margin_y [expr {round($halo_y * $dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro [$inst getBBox]
            lappend keepouts [list [expr {[$macro xMin] - $margin_x}] [expr {[$macro yMin] - $margin_y}] \
                [expr {[$macro xMax] + $margin_x}] [expr {[$macro yMax] + $margin_y}]]
        }
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
                continue
            }
            set cut {}
            foreach piece $pieces {
                lassign $piece left right
                if {$x0 > $left} {
                    lappend cut [list $left [expr {min($right, $x0)}]]
                }
                if {$x1 < $right} {
                    lappend cut [list [expr {max($left, $x1)}] $right]
                }
            }
            set pieces $cut
        }
        foreach piece $pieces {
            set length [expr {[lindex $piece 1] - [lindex $piece 0]}]
            if {$length >= $min_width * $dbu} {
                set area [expr {$area + double($length) * [$box dy] / ($dbu * $dbu)}]
            }
        }
    }
    return $area
}

# channels A and B are those of the released outline, which was sized for 45% of the first synthesis's
# cell area. The outline is pinned, so that both grades share it and a larger netlist only fills it more.
set channel_ab 62.4
set bottom_row [snap_row [expr {$channel_s + $halo}] $height_2k $margin_y]
set middle_row [snap_row [expr {$bottom_row + $height_2k + 2 * $halo + $channel_ab}] $height_2k $margin_y]
set top_row [snap_row [expr {$middle_row + $height_2k + 2 * $halo + $channel_ab}] $height_2k $margin_y]
set core_height [expr {ceil(($top_row + $height_2k + $halo + $channel_n) / 2.72) * 2.72}]

# the notch edge lies half a row above the last row under it. On a row edge, the grid would drop
# that row's upper rail for lying half outside the core.
set notch_y [expr {floor(($top_row - $halo) / 2.72) * 2.72 - 1.36}]

set core [outline $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}] \
    [expr {$margin_x + $notch_x}] [expr {$margin_y + $notch_y}]]
set die [outline 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}] \
    [expr {2 * $margin_x + $notch_x}] [expr {2 * $margin_y + $notch_y}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)

# macros by instance name, columns west to east, each rounded up to the site grid so that none
# comes nearer than the halo to the core edge
set curve_x [expr {[lindex $columns 1] + ($width_2k - $width_1k) / 2.0}]
set placements [list \
    u_level_ram0.u_sram [lindex $columns 0] $top_row MX \
    u_level_ram1.u_sram [lindex $columns 1] $top_row MX \
    u_coef_ram0.u_sram [lindex $columns 0] $middle_row R0 \
    u_coef_ram1.u_sram [lindex $columns 1] $middle_row R0 \
    u_coef_ram2.u_sram [lindex $columns 2] $middle_row R0 \
    u_stats_ram.u_sram [lindex $columns 0] $bottom_row R0 \
    u_curve_ram.u_sram $curve_x $bottom_row MX \
    u_grid_ram.u_sram [lindex $columns 2] $bottom_row R0]
foreach {name x y orientation} $placements {
    [$block findInst $name] setPlacementStatus PLACED
    set x [expr {ceil(($margin_x + $x) / 0.46) * 0.46}]
    place_macro -macro_name $name -location [list $x [expr {$margin_y + $y}]] -orientation $orientation -exact
}
set row_area [free_rows $block $side_halo $halo $row_min_width]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts [format "outline: core %.2f x %.2f um, notch %.2f x %.2f um" $core_width $core_height \
    [expr {$core_width - $notch_x}] [expr {$core_height - $notch_y}]]
puts [format "channels: S %.1f, A %.1f, B %.1f, N %.1f, corner column %.1f um" \
    $channel_s $channel_ab $channel_ab $channel_n $corner_column]
puts [format "cell area %.0f um2, rows outside the halos %.0f um2, %.1f%% with taps" $cell_area $row_area \
    [expr {100.0 * $cell_area / $row_area + 100.0 * $tap_share}]]
