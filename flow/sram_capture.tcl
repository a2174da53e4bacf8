# each SRAM read-data register goes to the row in front of its dout pin, because read data arrives
# after the falling edge and has half a period to reach it
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {round(2.72 * $dbu)}]
set clearance [expr {round(20.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] ne "D" || [[$flop getMaster] findMTerm CLK] eq "NULL"} {
                continue
            }
            if {$y < ([$macro yMin] + [$macro yMax]) / 2} {
                set flop_y [expr {[$macro yMin] - $clearance - $row_height}]
            } else {
                set flop_y [expr {[$macro yMax] + $clearance}]
            }
            set flop_x [expr {$x - [[$flop getMaster] getWidth] / 2}]
            $flop setLocation $flop_x $flop_y
            $flop setPlacementStatus PLACED
            incr moved
        }
    }
}
puts "sram capture: $moved read-data registers moved to their macro faces"
