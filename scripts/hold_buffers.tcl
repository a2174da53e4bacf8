# usage: DEF=ldim.def MACRO_LEFS="..." openroad -exit scripts/hold_buffers.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set hold_limit 8.0
set halo 20.0

# standard cells with scan flops and taps, fill left out; hold repair names its cells holdN
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set keepouts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu)}]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        continue
    }
    if {[regexp {__(fill|decap)} [$master getName]]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}

# rows outside the macro halos
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [$box dx]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box yMax] > $y0 && [$box yMin] < $y1} {
            set length [expr {$length - max(0, min([$box xMax], $x1) - max([$box xMin], $x0))}]
        }
    }
    set row_area [expr {$row_area + double($length) * [$box dy] / ($dbu * $dbu)}]
}

set share [expr {100.0 * $hold_area / $cell_area}]
set utilization [expr {100.0 * $cell_area / $row_area}]
puts [format "standard cells: %.0f um2, rows outside the halos %.0f um2, utilization %.1f%%" $cell_area $row_area $utilization]
puts [format "hold cells: %d, %.0f um2, %.2f%% of standard-cell area (limit under %.0f%%)" $hold_cells $hold_area $share $hold_limit]
if {$share >= $hold_limit} {
    puts "FAIL  hold-buffer share"
    exit 1
}
puts "PASS  hold-buffer share"
