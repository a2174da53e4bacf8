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

# standard cells with scan flops and taps, fill left out; hold repair names its cells holdN
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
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

# rows outside the macro halos, where the tap step left them
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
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
