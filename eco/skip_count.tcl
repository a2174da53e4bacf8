# The skip count mend in metal alone on the base's final DEF. A spare flip-flop holds set_unstarted, the
# pending set that no stream has started, and the skip counter counts on it in place of set_pending. Spares
# are taken off their tie nets and wired in, and only the nets that this touches are routed again
# (eco/route_touched.tcl, eco/splice_nets.py), as for revision 0x02.
#
# Environment: BASE_DEF, MACRO_LEFS and WORK_DIR, which gets edited.def, edited.v, touched_nets.txt,
# spares_used.txt and registers.txt.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(BASE_DEF)

set block [ord::get_db_block]
set work $::env(WORK_DIR)
set touched {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([$::block getDefUnits])}]
}

proc touch {net} {
    if {[$net getName] ni $::touched} {
        lappend ::touched [$net getName]
    }
}

# moves a pin to a net, and marks both the net it leaves and the net it joins
proc wire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# the net of a buffer tree whose driver stands nearest an instance: up from a net of the tree to its root,
# then down through every buffer
proc nearest_tree_net {start near pattern} {
    set root $start
    while {[$root getFirstOutput] ne "NULL"} {
        set driver [[$root getFirstOutput] getInst]
        if {![string match $pattern [[$driver getMaster] getName]]} {
            break
        }
        set root [pin_net $driver A]
    }
    set best NULL
    set best_distance inf
    set nets [list $root]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            set d [distance [$driver getInst] $near]
            if {$d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match $pattern [[$load getMaster] getName]]} {
                lappend nets [pin_net $load X]
            }
        }
    }
    return [list $best $best_distance]
}

# the spares' nets and pins are dont_touch in the base, which the edits must clear first
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
foreach net [$block getNets] {
    if {[string match spare_g* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

# the base's register and the counter's first gate, which takes the level run's end and set_pending
set pending [instance {u_sequencer.set_pending$_DFFE_PP0P_}]
set pending_net [pin_net $pending Q]
set count_gate NULL
foreach iterm [$pending_net getITerms] {
    set load [$iterm getInst]
    if {[[$load getMaster] getName] eq "sky130_fd_sc_hd__nand2_1" && [[$iterm getMTerm] getName] eq "B"} {
        set count_gate $load
    }
}
if {$count_gate eq "NULL"} {
    error "no nand2 on set_pending that starts the skip counter"
}
set level_run_done [pin_net $count_gate A]
set pending_next [pin_net $pending D]

# the spare group nearest the register, whose flip-flop and AND gate are both free
set group ""
set group_distance inf
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_dfr0$} [$inst getName] -> name]} {
        continue
    }
    if {[[pin_net $inst CLK] getName] ne "${name}_lo" || [[pin_net [instance ${name}_and0] A] getName] ne "${name}_lo"} {
        continue
    }
    set d [distance $inst $pending]
    if {$d < $group_distance} {
        set group $name
        set group_distance $d
    }
}
if {$group eq "" || $group_distance > 195.0} {
    error "no free spare group within 195 um of set_pending"
}
set flop [instance ${group}_dfr0]
set gate [instance ${group}_and0]
puts [format "spare %-22s for %-50s %6.1f um" [$flop getName] [$pending getName] $group_distance]
puts [format "spare %-22s for %-50s %6.1f um" [$gate getName] [$flop getName] [distance $gate $flop]]

# set_unstarted: the scan multiplexer loads 1 at the end of a level run, and otherwise the flip-flop takes
# set_pending's next state ANDed with its own
set unstarted [odb::dbNet_create $block skip_unstarted]
$unstarted setSigType SIGNAL
set unstarted_next [odb::dbNet_create $block skip_unstarted_next]
$unstarted_next setSigType SIGNAL
wire $flop Q $unstarted
wire $gate A $pending_next
wire $gate B $unstarted
wire $gate X $unstarted_next
wire $flop D $unstarted_next
wire $flop SCE $level_run_done
wire $flop SCD [$block findNet ${group}_hi]

# reset and clock from the buffers of set_pending's own trees that stand nearest the spare
lassign [nearest_tree_net [pin_net $pending RESET_B] $flop {sky130_fd_sc_hd__*buf_*}] reset reset_distance
set clock [pin_net $pending CLK]
wire $flop RESET_B $reset
wire $flop CLK $clock
puts [format "reset %s, driver %.1f um away; clock %s" [$reset getName] $reset_distance [$clock getName]]

# the counter counts on set_unstarted
wire $count_gate B $unstarted

# both tie nets of the group are routed again, since their stubs to the freed pins go
touch [$block findNet ${group}_lo]
touch [$block findNet ${group}_hi]

set file [open $work/spares_used.txt w]
puts $file [$flop getName]\n[$gate getName]
close $file
# the new register, and set_pending, which the patched RTL loads in every cycle, so that synthesis names it
# as a flip-flop without an enable
set file [open $work/registers.txt w]
puts $file "[$flop getName] u_sequencer.set_unstarted\$_DFF_PP0_"
puts $file "[$pending getName] u_sequencer.set_pending\$_DFF_PP0_"
close $file
set file [open $work/touched_nets.txt w]
puts $file [join $touched \n]
close $file
puts "2 spare cells used, [llength $touched] nets touched"
write_def $work/edited.def
write_verilog $work/edited.v
