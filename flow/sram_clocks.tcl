# the tree builder clocks SRAMs on a macro tree of their own, well ahead of the registers. Their clock
# pins are taken off before the trees are built and hung on the nearest leaf of their own tree after.
# Each pin gets a buffer of its own beside it, fed from the net ahead of the nearest leaf, because the
# pin loads a leaf like a dozen registers. The buffer takes the leaf's place in the latency.
proc detach_sram_clocks {} {
    set block [ord::get_db_block]
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin {clk0 clk1} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend ::sram_clock_pins [list [$inst getName] $pin [[$net getFirstOutput] getInst]]
            $iterm disconnect
        }
    }
    puts "sram clocks: [llength $::sram_clock_pins] clock pins taken off their roots"
}

proc attach_sram_clocks {} {
    set block [ord::get_db_block]
    foreach entry $::sram_clock_pins {
        lassign $entry name pin root
        set iterm [[$block findInst $name] findITerm $pin]
        lassign [$iterm getAvgXY] found x y

        # leaves of the root's tree: clock buffers whose nets reach register clock pins
        set best ""
        set best_distance inf
        set queue [list [[$root findITerm X] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set driver [[$net getFirstOutput] getInst]
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$load getMTerm] getName] eq "CLK" && ![string match *clkp* [[$inst getMaster] getName]]} {
                    if {[string match *clkbuf* [[$driver getMaster] getName]]} {
                        lassign [$driver getLocation] driver_x driver_y
                        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                        if {$distance < $best_distance} {
                            set best $net
                            set best_distance $distance
                        }
                    }
                    continue
                }
                # the walk keeps to the root's own clock, since a leaf behind a clock gate carries a gated one
                if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend queue [$output getNet]
                        }
                    }
                }
            }
        }
        set dbu [$block getDefUnits]
        set distance [expr {$best_distance / double($dbu)}]
        set leaf [[$best getFirstOutput] getInst]
        $iterm connect [[$leaf findITerm A] getNet]
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $name/$pin] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name sram_clock_buffer -net_name sram_clock]
        puts [format "sram clocks: %s/%s behind its own buffer, on the net ahead of %s, %.0f um from it" \
            $name $pin [$leaf getName] $distance]
    }
}
