set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the notch corner is the one die vertex that lies inside the bounding box
set die [$block getDieArea]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x $x
        set notch_y $y
    }
}
set right [expr {[$die xMax] / double($dbu)}]
set top [expr {[$die yMax] / double($dbu)}]
set notch_x [expr {$notch_x / double($dbu)}]
set notch_y [expr {$notch_y / double($dbu)}]

# video in on the west edge, video out on the east edge below the notch
# The scan clock enters beside pix_clk, next to the three root clock muxes, so that shift mode adds
# no long wire ahead of the muxes to the trees' insertion delay.
set_io_pin_constraint -region left:* -pin_names [get_ports {vin_* pix_clk pix_rst_n scan_clk}]
set_io_pin_constraint -region right:20-[expr {$notch_y - 20}] -pin_names [get_ports vout_*]

# driver link on the north edge above the level SRAMs
set_io_pin_constraint -region top:20-[expr {$notch_x - 20}] -pin_names [get_ports {led_*}]

# the other test pins on the south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_en scan_mode scan_in* scan_out*}]

# the register port faces the MCU subsystem in the notch. The pin placer takes only the outer edges,
# so these pins are placed by hand, inputs on the west face of the notch and outputs on its south face.
# The router counts the notch as a wide obstruction, so each pin stands 0.5 um inside it.
proc spread_pins {ports layer first last edge vertical} {
    set pitch [expr {$vertical ? 0.68 : 0.46}]
    set offset [expr {$pitch / 2}]
    set count [llength $ports]
    set step [expr {($last - $first) / ($count + 1)}]
    set place $first
    foreach port $ports {
        set place [expr {$place + $step}]
        set track [expr {round(($place - $offset) / $pitch) * $pitch + $offset}]
        if {$vertical} {
            set location [list [expr {$edge - 1.1}] $track]
            set size {1.2 0.3}
        } else {
            set location [list $track [expr {$edge - 1.1}]]
            set size {0.3 1.2}
        }
        place_pin -pin_name [get_name $port] -layer $layer -location $location -pin_size $size
    }
}
spread_pins [get_ports {cfg_clk cfg_rst_n cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] \
    met3 [expr {$notch_y + 10}] [expr {$top - 10}] $notch_x 1
spread_pins [get_ports {cfg_ack cfg_irq cfg_rdata[*]}] \
    met2 [expr {$notch_x + 10}] [expr {$right - 10}] $notch_y 0

# the pins that the pin placer and the scan stitch placed keep the places of release 1.0, so that both
# speed grades have one abstract. The regions above are the rule they were placed by.
proc pin_at {name layer x0 y0 x1 y1} {
    set bterm [$::pin_block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
}
set ::pin_block $block
source $::env(LDIM_ROOT)/flow/pin_places.tcl
