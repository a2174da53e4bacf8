# Spare-cell fabric, laid after global placement and before legalisation (doc/plan.rst, "Spare cells").
#
# A group is a tie cell and 17 cells of the kinds that a late change in metal most often needs. Its
# inputs are all tied, low except a reset that must stay inactive, and no output is connected. The
# groups are placed by a rule over the standard-cell area, which is found from the rows: about every
# 300 um along each channel and strip, every 150 um where the units that late changes most often touch
# have most of their cells. The groups are fixed, so legalisation places the function's cells around
# them, and the gates, diode and tie cell are dont_touch, so that no repair, resizing or buffer removal
# takes or changes them. The flip-flops are not dont_touch, since a dont_touch flip-flop stops the tree
# builder; they are fixed like the rest, and their clock pins are tied low, so no tree reaches them.
# The scan stitcher leaves them off the chains by name.
#
# Spare instances are named spare_gNN_<cell>, their tie nets spare_gNN_lo and spare_gNN_hi.

source $::env(LDIM_ROOT)/flow/spare_rule.tcl

# the fabric
set ::spare_stretches [spare_stretches $::spare_block]
set ::spare_faces [spare_pin_faces $::spare_block]
set ::spare_dense [spare_dense_intervals $::spare_block $::spare_stretches]
set ::spare_taken [spare_obstacles $::spare_block]
set ::spare_number 0
set ::spare_nearest inf
for {set index 0} {$index < [llength $::spare_stretches]} {incr index} {
    lassign [lindex $::spare_stretches $index] x0 y0 x1 y1
    set along_x [expr {$x1 - $x0 >= $y1 - $y0}]
    set span [spare_um [expr {$along_x ? $y1 - $y0 : $x1 - $x0}]]
    if {$span < $::spare_min_span} {
        puts [format "spare cells: stretch %d (%.1f to %.1f, %.1f to %.1f um) is %.1f um across, no group of its own" \
            $index [spare_um $x0] [spare_um $x1] [spare_um $y0] [spare_um $y1] $span]
        continue
    }
    set dense [expr {[dict exists $::spare_dense $index] ? [dict get $::spare_dense $index] : {}}]
    set centres [spare_centres [expr {$along_x ? $x0 : $y0}] [expr {$along_x ? $x1 : $y1}] $dense]
    puts [format "spare cells: stretch %d (%.1f to %.1f, %.1f to %.1f um): %d groups%s" $index [spare_um $x0] \
        [spare_um $x1] [spare_um $y0] [spare_um $y1] [llength $centres] \
        [expr {[llength $dense] ? ", denser for [join [lmap interval $dense {lindex $interval 2}] {, }]" : ""}]]
    foreach centre $centres {
        set x [expr {$along_x ? $centre : $x0 + ($x1 - $x0) * $::spare_across}]
        set y [expr {$along_x ? $y0 + ($y1 - $y0) * $::spare_across : $centre}]
        set clearance [spare_place_group $::spare_block $::spare_number [lindex $::spare_stretches $index] $x $y $::spare_faces]
        set ::spare_nearest [expr {min($::spare_nearest, $clearance)}]
        puts [format "spare cells: group %02d at %.1f %.1f um" $::spare_number [spare_um $x] [spare_um $y]]
        incr ::spare_number
    }
}
global_connect

set ::spare_area 0.0
set ::spare_count 0
foreach inst [$::spare_block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        set master [$inst getMaster]
        set ::spare_area [expr {$::spare_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
        incr ::spare_count
    }
}
puts [format "spare cells: %d groups, %d cells, %.0f um2, nearest SRAM pin face %.1f um" $::spare_number $::spare_count \
    $::spare_area $::spare_nearest]
