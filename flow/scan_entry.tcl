# The cfg_clk tree's scan branch, mended on the routed design.
#
# In shift the three root muxes take scan_clk. The port drives the pix_clk mux, and a clkbuf_16 beside
# it (scan_clock_entry) drives the branches to the cfg_clk and led_clk muxes, each through a clkbuf_16
# next to its mux. With the spare-cell fabric the cfg_clk tree's routed registers spread to 0.5 ns, and in
# shift at ss its latest came 67 ps over the insertion aim of 3.45 ns, while the pix_clk tree kept 0.27 ns
# (runs/23_spare_closure.rst). The branch took 0.9 ns from the port to the mux: two clkbuf_16 stages, each
# driving about 1.4 mm of wire, whose edge reached the second at 0.42 ns. Here the cfg_clk branch leaves
# the port through a clkinv_4, whose input loads the port little more than the entry buffer's, and a
# clkinv_16 beside it drives the mux across the channel; the buffer at the mux goes. Two inversions keep
# the clock's sense.
#
# Tried first: an entry buffer of the branch's own with or without the buffer at the mux (the branch came
# 48 to 80 ps later), a like edit at the tree stage (the later repairs and routes changed, and a pix_clk
# net across the middle macro row went round the west end of the core), and leaves hung on earlier nets
# of their tree (the four latest leaves had no earlier net of their tree within reach in their channel).
# The new and changed nets are routed again, and no other cell moves.
proc scan_entry_split {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set port_net [[$block findBTerm scan_clk] getNet]
    set mux [$block findInst u_cfg_clock_mux.u_mux]
    set select [$mux findITerm A1]
    set branch [$select getNet]
    set leaf [$branch getFirstOutput]
    if {$leaf eq "NULL" || [llength [$branch getITerms]] != 2} {
        puts "scan entry: the cfg_clk mux's scan input has no buffer of its own, nothing to do"
        return 0
    }
    set leaf [$leaf getInst]
    set shared [[$leaf findITerm A] getNet]
    set entry [$shared getFirstOutput]
    if {$entry eq "NULL" || [[[$entry getInst] findITerm A] getNet] ne $port_net || [llength [$shared getITerms]] < 3} {
        puts "scan entry: the cfg_clk branch does not share the entry buffer, nothing to do"
        return 0
    }
    set entry [$entry getInst]
    set leaf_name [$leaf getName]

    # every placed cell is locked while the new cells are legalized, so that only they move
    set locked [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set locked $inst 1
        }
    }
    global_route -start_incremental
    lassign [$entry getLocation] x y
    set db [ord::get_db]
    set first [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_4] scan_clock_cfg_inv0]
    set second [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkinv_16] scan_clock_cfg_inv1]
    set inner [odb::dbNet_create $block scan_clock_cfg0]
    set outer [odb::dbNet_create $block scan_clock_cfg1]
    foreach net [list $inner $outer] {
        $net setSigType CLOCK
    }
    set rule [$shared getNonDefaultRule]
    if {$rule ne "NULL"} {
        $outer setNonDefaultRule $rule
    }
    [$first findITerm A] connect $port_net
    [$first findITerm Y] connect $inner
    [$second findITerm A] connect $inner
    [$second findITerm Y] connect $outer
    $select disconnect
    $select connect $outer
    dict unset locked $leaf
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $branch
    set row [expr {round(2.72 * $dbu)}]
    $first setLocation $x [expr {$y + $row}]
    $second setLocation $x [expr {$y + 2 * $row}]
    foreach inst [list $first $second] {
        $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    foreach inst [dict keys $locked] {
        $inst setPlacementStatus PLACED
    }

    # the port net, the entry buffer's net that lost a load, and the new nets are routed again
    foreach net [list $port_net $shared $inner $outer] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/scan_entry_drc.rpt
    lassign [$second getLocation] x y
    puts [format "scan entry: the cfg_clk mux takes scan_clk through %s and %s at %.2f %.2f um; %s removed" \
        [$first getName] [$second getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $leaf_name]
    return 1
}
