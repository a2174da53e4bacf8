global dbu wire via3 via_pitch
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via3 [$tech findVia M3M4_PR]

# ring and collector bands, in microns into the macro from its face
set ring(VSS) {1.36 3.1}
set ring(VDD) {4.76 6.5}
set collector(VDD) {-16.5 -14.5}
set collector(VSS) {-19.5 -17.5}
set stub_width 2.0
set stubs_per_face 8
set via_pitch 0.4

foreach net {VDD VSS} {
    set wire($net) [odb::dbSWire_create [$block findNet $net] ROUTED]
}

proc microns {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc overlaps {a b {space 0}} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 + $space && $bx0 < $ax1 + $space && $ay0 < $by1 + $space && $by0 < $ay1 + $space}
}

# a via3 array over the overlap of a met3 and a met4 rectangle, in database units
proc via_array {net x0 y0 x1 y1} {
    global wire via3 via_pitch
    set pitch [microns $via_pitch]
    set left [expr {$x0 + [microns 0.19]}]
    set right [expr {$x1 - [microns 0.19]}]
    set bottom [expr {$y0 + [microns 0.165]}]
    set top [expr {$y1 - [microns 0.165]}]
    set count 0
    for {set x $left} {$x <= $right} {incr x $pitch} {
        for {set y $bottom} {$y <= $top} {incr y $pitch} {
            odb::dbSBox_create $wire($net) $via3 $x $y STRIPE
            incr count
        }
    }
    return $count
}

# a rectangle given in microns along the face and into the macro from it (outside negative), in database units
proc face_box {inst face along0 along1 depth0 depth1} {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    if {$face eq "south"} {
        set y0 $depth0
        set y1 $depth1
    } else {
        set y0 [expr {$height - $depth1}]
        set y1 [expr {$height - $depth0}]
    }
    set x0 $along0
    set x1 $along1
    switch [$inst getOrient] {
        R0 {}
        MX {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        MY {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        R180 {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        default {
            error "sram_supply: [$inst getName] has orientation [$inst getOrient]"
        }
    }
    lassign [$inst getLocation] origin_x origin_y
    list [expr {$origin_x + [microns $x0]}] [expr {$origin_y + [microns $y0]}] \
        [expr {$origin_x + [microns $x1]}] [expr {$origin_y + [microns $y1]}]
}

# blockages that kept the grid off the faces
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met4"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# core straps on met4, taken before any stub is added
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                lappend straps [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set lefs [dict create]
foreach lef $::env(ADDITIONAL_LEFS) {
    dict set lefs [file rootname [file tail $lef]] [file rootname $lef].windows
}

# the SRAM rings are reachable only on met3 along the south and north faces, where the macro leaves
# met4 free between its pins (the windows listed beside the run-time LEF copy). Each face gets two met3
# collectors in its halo, tied to the core straps that cross them, and met4 stubs in its windows that
# land on the ring of their net with via3 arrays, VSS on the outer ring and VDD on the inner one.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set stubs(VDD) 0
    set stubs(VSS) 0
    set cuts 0

    foreach face {south north} {
        # collectors along the face, tied to every core strap of their net that crosses them
        foreach net {VDD VSS} {
            set box [face_box $inst $face 0 $width {*}$collector($net)]
            odb::dbSBox_create $wire($net) $met3 {*}$box STRIPE
            foreach strap $straps {
                lassign $strap strap_net x0 y0 x1 y1
                if {$strap_net eq $net && [overlaps $box [lrange $strap 1 4]]} {
                    lassign $box bx0 by0 bx1 by1
                    incr cuts [via_array $net [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] \
                        [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
                }
            }
        }

        # stubs in eight windows spread along the face, alternating between the two nets
        set free {}
        set file [open [dict get $lefs [$master getName]]]
        foreach line [split [string trim [read $file]] "\n"] {
            lassign $line x0 y0 x1 y1
            if {($face eq "south") != ($y0 < $height / 2)} {
                continue
            }
            set center [expr {($x0 + $x1) / 2.0}]
            set half [expr {min($stub_width, $x1 - $x0) / 2.0}]
            set along [list [expr {$center - $half}] [expr {$center + $half}]]
            set reach [face_box $inst $face {*}$along [lindex $collector(VSS) 0] [lindex $ring(VDD) 1]]
            set blocked 0
            foreach strap $straps {
                if {[overlaps $reach [lrange $strap 1 4] [microns 0.5]]} {
                    set blocked 1
                }
            }
            if {!$blocked} {
                lappend free $along
            }
        }
        close $file

        set net VSS
        set count [llength $free]
        for {set index 0} {$index < $stubs_per_face && $index < $count} {incr index} {
            if {$count > $stubs_per_face} {
                set along [lindex $free [expr {($index * $count) / $stubs_per_face + $count / (2 * $stubs_per_face)}]]
            } else {
                set along [lindex $free $index]
            }
            lassign $ring($net) ring_low ring_high
            lassign $collector($net) collector_low collector_high
            odb::dbSBox_create $wire($net) $met4 {*}[face_box $inst $face {*}$along $collector_low $ring_high] STRIPE
            incr cuts [via_array $net {*}[face_box $inst $face {*}$along $ring_low $ring_high]]
            incr cuts [via_array $net {*}[face_box $inst $face {*}$along $collector_low $collector_high]]
            incr stubs($net)
            set net [expr {$net eq "VSS" ? "VDD" : "VSS"}]
        }
    }

    puts [format "supply of %s: %d VDD stubs, %d VSS stubs, %d via3 cuts" \
        [$inst getName] $stubs(VDD) $stubs(VSS) $cuts]
    if {$stubs(VDD) == 0 || $stubs(VSS) == 0} {
        error "sram_supply: [$inst getName] has a ring with no stub"
    }
}

check_power_grid -net VDD
check_power_grid -net VSS
