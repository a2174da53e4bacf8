# the scan clock reaches the three root muxes bare, so that the tree builder drives it as a clock
set block [ord::get_db_block]
set port_net [[$block findBTerm scan_clk] getNet]
set muxes {}
foreach name {u_pix_clock_mux.u_mux u_cfg_clock_mux.u_mux u_led_clock_mux.u_mux} {
    lappend muxes [[$block findInst $name] findITerm A1]
}
set queue [list $port_net]
set stripped 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $iterm in $muxes} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
        set nets($inst) 1
    }
}
foreach inst [array names nets] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $port_net && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    incr stripped
}
foreach mux $muxes {
    $mux disconnect
    $mux connect $port_net
}
puts "scan clock: $stripped cells taken off the way to the root muxes"

source $::env(LDIM_ROOT)/flow/modes.tcl
