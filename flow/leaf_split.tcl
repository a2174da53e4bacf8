# leaves whose registers saw over 170 ps at ss by the placement estimate came out over the sign-off's
# 150 ps at tt once routed. Each such leaf is split in two by location, so no level is added.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set split_limit 0.17
set leaves {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set sinks {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ni {CLK GATE_N} || [string match *clkp* [[$inst getMaster] getName]]} {
            set sinks {}
            break
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
        set worst [expr {max($worst, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
    if {[llength $sinks] > 1 && $worst > $split_limit} {
        lappend leaves [list [$driver getInst] $sinks]
    }
}

proc centre_of {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]
}

foreach entry $leaves {
    lassign $entry leaf sinks
    set xs [lsort -integer [lmap item $sinks {lindex $item 1}]]
    set ys [lsort -integer [lmap item $sinks {lindex $item 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]

    set copy [odb::dbInst_create $block $leaf_master "[$leaf getName]_split"]
    set net [odb::dbNet_create $block "[[[$leaf findITerm X] getNet] getName]_split"]
    $net setSigType CLOCK
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    [$copy findITerm X] connect $net
    foreach item $second {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
    }
    $copy setLocation {*}[centre_of $second]
    $copy setPlacementStatus PLACED
    $leaf setLocation {*}[centre_of $first]
    puts [format "leaf split: %s, %d and %d registers" [$leaf getName] [llength $first] [llength $second]]
}
if {[llength $leaves]} {
    detailed_placement
    estimate_parasitics -placement
}
