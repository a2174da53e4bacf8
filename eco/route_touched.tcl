# Routes only the nets that a metal-only change touched, on met1 to met4, with every other net held.
# The router reroutes neighbours and clock trunks of a net it routes, whatever their wire type, so in this
# scratch session every other routed net becomes special, with its shapes as special wires, which the
# router keeps as fixed metal. The touched nets' wiring is then spliced into the base's DEF.
#
# Environment: DEF (the edited layout), NETS (the touched nets, one a line), MACRO_LEFS, WORK_DIR, THREADS.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set touched [split [string trim [read [open $::env(NETS)]]] \n]
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the edited layout"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 0
}

# every other net's wiring as fixed special wiring
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "[llength $held] nets held, [llength $touched] to route"

set_thread_count $::env(THREADS)
set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -verbose
detailed_route -output_drc $::env(WORK_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(WORK_DIR)/antenna.rpt

# only the routed nets are taken from here, so the held wiring goes before the DEF is written
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(WORK_DIR)/routed.def
