# clock gates after global placement.
# Each SRAM port gate goes in front of the macro face that holds its clock pin, where the tree script
# feeds it.
# Each gate's enable gets a fan-out of its own: where the logic that forms the enable takes a broadcast
# net (more than 16 loads, such as the reset term of the unit gates) from a small combinational cell,
# that cell is copied for the gate, so the enable no longer hangs on the broadcast's buffer tree.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_height [expr {round(2.72 * $dbu)}]
set clearance [expr {round(20.0 * $dbu)}]
set broadcast_loads 16

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

set moved 0
set copied 0
set gates 0
foreach gate [$block getInsts] {
    if {![string match *sdlclkp* [[$gate getMaster] getName]]} {
        continue
    }
    incr gates

    # a port gate stands in front of its macro's clock pin
    set output [[$gate findITerm GCLK] getNet]
    set port_gate 0
    foreach load [expr {$output eq "NULL" ? {} : [$output getITerms]}] {
        set macro [$load getInst]
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        lassign [$load getAvgXY] found x y
        set box [$macro getBBox]
        set width [[$gate getMaster] getWidth]
        set faces [list \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clearance - $width}] [expr {$y - $row_height / 2}]] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clearance}] [expr {$y - $row_height / 2}]] \
            [list [expr {$y - [$box yMin]}] [expr {$x - $width / 2}] [expr {[$box yMin] - $clearance - $row_height}]] \
            [list [expr {[$box yMax] - $y}] [expr {$x - $width / 2}] [expr {[$box yMax] + $clearance}]]]
        lassign [lindex [lsort -integer -index 0 $faces] 0] distance gate_x gate_y
        set core [$block getCoreArea]
        set gate_x [expr {min(max($gate_x, [$core xMin]), [$core xMax] - $width)}]
        set gate_y [expr {min(max($gate_y, [$core yMin]), [$core yMax] - $row_height)}]
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set port_gate 1
        incr moved
    }

    # the cell that forms the enable, and its inputs taken from broadcast nets
    set enable [[$gate findITerm GATE] getNet]
    if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
        continue
    }
    set former [[$enable getFirstOutput] getInst]
    if {[[$former getMaster] findMTerm CLK] ne "NULL"} {
        continue
    }

    foreach input [signal_inputs $former] {
        # back through the buffers and inverters that placement has already put on the net
        set net [$input getNet]
        set inverted 0
        set loads 0
        set source ""
        while {[$net getFirstOutput] ne "NULL"} {
            incr loads [load_count $net]
            set source [[$net getFirstOutput] getInst]
            set master_name [[$source getMaster] getName]
            if {![regexp {__(clk)?(buf|inv|bufinv)_} $master_name] || [llength [signal_inputs $source]] != 1} {
                break
            }
            if {[string match *inv* $master_name]} {
                set inverted [expr {!$inverted}]
            }
            set net [[lindex [signal_inputs $source] 0] getNet]
        }
        if {$source eq "" || $loads <= $broadcast_loads} {
            continue
        }
        set master [$source getMaster]
        if {[$master findMTerm CLK] ne "NULL" || [$master isBlock] || [llength [signal_inputs $source]] > 3} {
            continue
        }

        # a copy of the broadcast's driver, and an inverter where the path from it inverted
        incr copied
        set copy [odb::dbInst_create $block $master "[$gate getName]_enable_copy$copied"]
        foreach iterm [signal_inputs $source] {
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set copy_net [odb::dbNet_create $block "[$gate getName]_enable_net$copied"]
        [$copy findITerm [[[$source getFirstOutput] getMTerm] getName]] connect $copy_net
        lassign [$source getLocation] source_x source_y
        $copy setLocation $source_x $source_y
        $copy setPlacementStatus PLACED
        if {$inverted} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] \
                "[$gate getName]_enable_inverter$copied"]
            [$inverter findITerm A] connect $copy_net
            set copy_net [odb::dbNet_create $block "[$gate getName]_enable_inverted$copied"]
            [$inverter findITerm Y] connect $copy_net
            lassign [$former getLocation] former_x former_y
            $inverter setLocation $former_x $former_y
            $inverter setPlacementStatus PLACED
        }
        set old_net [$input getNet]
        $input disconnect
        $input connect $copy_net

        # buffers left without loads
        while {$old_net ne "NULL" && [load_count $old_net] == 0 && [$old_net getFirstOutput] ne "NULL"} {
            set buffer [[$old_net getFirstOutput] getInst]
            if {![regexp {__(clk)?(buf|inv|bufinv)_} [[$buffer getMaster] getName]]} {
                break
            }
            set upstream [[lindex [signal_inputs $buffer] 0] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            set old_net $upstream
        }
        puts [format "gate enables: %s takes its own copy of %s (%s, %d loads behind it)" \
            [$gate getName] [$source getName] [$master getName] $loads]
    }
}
global_connect
puts "gate enables: $gates clock gates, $moved port gates moved to their macro pins, $copied broadcast drivers copied"
