# Routes only the nets that a metal-only change touched, on met1 to met4, with every other net held.
# The router reroutes neighbours and clock trunks of a net it routes, whatever their wire type, so in this
# scratch session every other routed net becomes special, with its shapes as special wires, which the
# router keeps as fixed metal. The touched nets' wiring is then spliced into the base's DEF.
#
# Environment: DEF (the edited layout), NETS (the touched nets, one a line), SPARES (the spares in use, one a
# line, to which a diode that mends an antenna is added), MACRO_LEFS, WORK_DIR, THREADS.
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

# An antenna miss is mended with the spare diode nearest the pin that sees it, from a group that the change
# already uses, so that no further tie net is rerouted, and the net is routed again. A diode is a new cell
# only in the netlist's sense: it stands in the base layers already.
set spares [split [string trim [read [open $::env(SPARES)]]] \n]
set groups [lsort -unique [lmap name $spares {regsub {_[^_]+$} $name {}}]]
for {set round 1} {$round <= 3} {incr round} {
    set misses {}
    set net_name ""
    set pin {}
    foreach line [split [read [open $::env(WORK_DIR)/antenna.rpt]] \n] {
        regexp {^Net: (\S+)} $line -> net_name
        regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> inst_name term_name
        if {[string match *VIOLATED* $line]} {
            lappend misses [list $net_name $inst_name]
        }
    }
    set misses [lsort -unique $misses]
    if {[llength $misses] == 0} {
        break
    }
    foreach miss $misses {
        lassign $miss net_name inst_name
        lassign [[$block findInst $inst_name] getLocation] x y
        set best NULL
        set best_distance inf
        foreach group $groups {
            set diode [$block findInst ${group}_diode0]
            if {$diode eq "NULL" || [$diode getName] in $spares} {
                continue
            }
            lassign [$diode getLocation] diode_x diode_y
            set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
            if {$distance < $best_distance} {
                set best $diode
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "no spare diode left in the groups in use for the antenna miss on $net_name"
        }
        set net [$block findNet $net_name]
        set iterm [$best findITerm DIODE]
        $iterm disconnect
        $iterm connect $net
        odb::dbWire_destroy [$net getWire]
        lappend spares [$best getName]
        puts [format "antenna: %s on %s mended with %s, %.1f um from %s" $net_name $inst_name [$best getName] \
            [expr {$best_distance / double([$block getDefUnits])}] $inst_name]
    }
    global_route -verbose
    detailed_route -output_drc $::env(WORK_DIR)/route_drc.rpt -verbose 1
    check_antennas -report_file $::env(WORK_DIR)/antenna.rpt
}
set file [open $::env(SPARES) w]
puts $file [join $spares \n]
close $file

# only the routed nets are taken from here, so the held wiring goes before the DEF is written
foreach net $held {
    foreach special [$net getSWires] {
        odb::dbSWire_destroy $special
    }
    $net clearSpecial
}
write_def $::env(WORK_DIR)/routed.def
