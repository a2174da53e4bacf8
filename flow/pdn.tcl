# supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid on met1 and met4 only, because met5 belongs to the chip. The met4 straps are
# also the block's supply pins, where the chip's met5 straps will land.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid core -layers {met1 met4}

# met4 is kept free 12 um in front of the SRAMs' south and north faces, so that their pins stay
# reachable. These blockages only steer the grid and are taken out again once it is built.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set met4 [[[ord::get_db] getTech] findLayer met4]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set clearance [expr {round(12.0 * $dbu)}]
    set inside [expr {round(8.0 * $dbu)}]
    odb::dbObstruction_create $block $met4 [$box xMin] [expr {[$box yMin] - $clearance}] \
        [$box xMax] [expr {[$box yMin] + $inside}]
    odb::dbObstruction_create $block $met4 [$box xMin] [expr {[$box yMax] - $inside}] \
        [$box xMax] [expr {[$box yMax] + $clearance}]
}
