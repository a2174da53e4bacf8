# usage: DEF=ldim.def MACRO_LEFS="..." openroad -exit scripts/check_scan.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set chain_count 8
set length_spread 2.0
set failures 0

proc verdict {pass item detail} {
    global failures
    puts "[expr {$pass ? {PASS} : {FAIL}}]  $item: $detail"
    if {!$pass} {
        incr failures
    }
}

proc scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc lockup {inst} {
    string match *__dlxtn_* [[$inst getMaster] getName]
}

# buffers and delay cells pass the scan data on, inverters pass it on inverted
proc repeater {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $name]} {
        return 0
    }
    if {[regexp {__(clkinv|inv|bufinv)_[0-9]+$} $name]} {
        return 1
    }
    return -1
}

# clock tree of every register and latch, traced from the root muxes
foreach {tree root} {pix u_pix_clock_mux.u_mux cfg u_cfg_clock_mux.u_mux led u_led_clock_mux.u_mux} {
    set queue [list [[[$block findInst $root] findITerm X] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {[scan_flop $inst] || [lockup $inst]} {
                set clock_tree($inst) $tree
                continue
            }
            if {[regexp {__(clk)?(buf|inv|sdlclkp|dlclkp)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
}

# the scan elements that a net feeds, through repeaters: {cell instance}, {port name} or {inverted name}
proc successor {net} {
    set found {}
    set queue [list $net 0]
    while {[llength $queue]} {
        set queue [lassign $queue net inverted]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [expr {$inverted ? [list inverted [$bterm getName]] : [list port [$bterm getName]]}]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            if {([scan_flop $inst] && $pin eq "SCD") || ([lockup $inst] && $pin eq "D")} {
                lappend found [expr {$inverted ? [list inverted [$inst getName]] : [list cell $inst]}]
                continue
            }
            set flip [repeater $inst]
            if {$flip >= 0} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet] [expr {$inverted ^ $flip}]
                    }
                }
            }
        }
    }
    return $found
}

# lowest macro edge: chain ends must lie in the channel below the bottom macro row
set south_channel inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set south_channel [expr {min($south_channel, [[$inst getBBox] yMin] / $dbu)}]
    }
}

# the spare flip-flops of the fabric are counted apart: their clock pins are tied low until a metal-only
# change uses one, so they stay off the chains, and the stitcher leaves them out by name
proc spare {inst} {
    string match spare_g* [$inst getName]
}

# the spare flip-flops that a metal-only change uses (USED_SPARE_FLOPS) are counted apart again
set used_check [info exists ::env(USED_SPARE_FLOPS)]
set used_unknown {}
if {$used_check} {
    foreach name $::env(USED_SPARE_FLOPS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![spare $inst] || ![scan_flop $inst]} {
            lappend used_unknown $name
        } else {
            set used($inst) 1
        }
    }
}

set scan_flops 0
set spare_flops 0
set used_flops 0
foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
        if {[info exists used($inst)]} {
            incr used_flops
        } elseif {[spare $inst]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
set spares_on_chains {}
set used_on_chains {}

# chain lengths of the base as flops:lockups (SCAN_BASE_CHAINS), which the change must keep
set base_chains {}
if {[info exists ::env(SCAN_BASE_CHAINS)]} {
    set base_chains $::env(SCAN_BASE_CHAINS)
    verdict [expr {[llength $base_chains] == $chain_count}] base_chains \
        "[llength $base_chains] chains of the base given, $chain_count expected"
}

set lengths {}
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set next [successor [$input getNet]]
    set elements {}
    set crossings 0
    set lockups 0
    set misses {}
    while {[llength $next] == 1 && [lindex $next 0 0] eq "cell"} {
        set inst [lindex $next 0 1]
        if {[info exists seen($inst)]} {
            lappend misses "loop at [$inst getName]"
            break
        }
        set seen($inst) 1
        lappend elements $inst
        set next [successor [[$inst findITerm Q] getNet]]
    }
    set end [lindex $next 0]
    if {[llength $next] != 1 || $end ne [list port "scan_out\[$chain\]"]} {
        lappend misses "chain stops after [llength $elements] elements at {$next}"
    }

    # flops, and a lockup latch clocked by the launching tree at every change of tree
    set flops {}
    set previous ""
    set pending ""
    foreach inst $elements {
        if {[lockup $inst]} {
            incr lockups
            set pending $inst
            continue
        }
        if {[info exists used($inst)]} {
            lappend used_on_chains [$inst getName]
            lappend misses "used spare flop [$inst getName] on the chain"
        } elseif {[spare $inst]} {
            lappend spares_on_chains [$inst getName]
            lappend misses "spare flop [$inst getName] on the chain"
        }
        lappend flops $inst
        set tree [expr {[info exists clock_tree($inst)] ? $clock_tree($inst) : "none"}]
        if {$previous ne ""} {
            set launch [expr {[info exists clock_tree($previous)] ? $clock_tree($previous) : "none"}]
            if {$launch ne $tree} {
                incr crossings
                if {$pending eq "" || ![info exists clock_tree($pending)] || $clock_tree($pending) ne $launch} {
                    lappend misses "no lockup on $launch from [$previous getName] to $tree at [$inst getName]"
                }
            }
        }
        set previous $inst
        set pending ""
    }
    incr stitched [llength $flops]
    lappend lengths [llength $elements]

    # both ends on pix_clk flops in the south channel, and no synchronizer first stage at the end
    foreach {side inst} [list first [lindex $flops 0] last [lindex $flops end]] {
        if {$inst eq ""} {
            continue
        }
        set y [expr {[[$inst getBBox] yMin] / $dbu}]
        set tree [expr {[info exists clock_tree($inst)] ? $clock_tree($inst) : "none"}]
        if {$tree ne "pix" || $y >= $south_channel} {
            lappend misses [format "%s flop %s on %s at y %.1f um" $side [$inst getName] $tree $y]
        }
    }
    set last [lindex $flops end]
    if {$last ne "" && [regexp {(^|\.)stage(\\?\[[0-9]+\\?\])?\$} [$last getName]]} {
        lappend misses "ends on synchronizer first stage [$last getName]"
    }

    if {[llength $base_chains] == $chain_count} {
        lassign [split [lindex $base_chains $chain] :] base_flops base_lockups
        if {[llength $flops] != $base_flops || $lockups != $base_lockups} {
            lappend misses "the base has $base_flops flops and $base_lockups lockup latches"
        }
    }

    verdict [expr {[llength $misses] == 0}] "chain $chain" \
        [format "%d flops, %d lockup latches at %d tree crossings%s" [llength $flops] $lockups $crossings \
            [expr {[llength $misses] ? ", [join $misses {, }]" : ""}]]
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$stitched == $scan_flops}] coverage "$stitched of $scan_flops scan flops on the chains"
if {!$used_check} {
    verdict [expr {[llength $spares_on_chains] == 0}] spares [format \
        "%d spare flip-flops of the fabric counted apart, %d on a chain (clock pins tied low, left out by name)%s" \
        $spare_flops [llength $spares_on_chains] [expr {[llength $spares_on_chains] ? ": [join $spares_on_chains {, }]" : ""}]]
} else {
    # the spares left keep their clock pins on their group's low tie
    set untied {}
    foreach inst [$block getInsts] {
        if {[spare $inst] && [scan_flop $inst] && ![info exists used($inst)]} {
            regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
            set net [[$inst findITerm CLK] getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_lo"} {
                lappend untied [$inst getName]
            }
        }
    }
    verdict [expr {[llength $spares_on_chains] == 0 && [llength $untied] == 0}] spares [format \
        "%d spare flip-flops left, counted apart, %d on a chain, %d with the clock pin off its tie%s" \
        $spare_flops [llength $spares_on_chains] [llength $untied] \
        [expr {[llength $spares_on_chains] + [llength $untied] ? ": [join [concat $spares_on_chains $untied] {, }]" : ""}]]

    set clocks {}
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [array names used]] {
        set net [[$inst findITerm CLK] getNet]
        if {[info exists clock_tree($inst)]} {
            set clock "$clock_tree($inst) tree"
        } elseif {$net eq "NULL"} {
            set clock "clock pin open"
        } else {
            set clock "clock on [$net getName]"
        }
        lappend clocks "[$inst getName] ([[$inst getMaster] getName], $clock)"
    }
    set pass [expr {$used_flops > 0 && [llength $used_unknown] == 0 && [llength $used_on_chains] == 0}]
    verdict $pass used_spares [format "%d spare flip-flops used by the change, counted apart, %d on a chain%s%s" \
        $used_flops [llength $used_on_chains] \
        [expr {[llength $used_unknown] ? ", named but no spare flip-flop of the layout ([join $used_unknown {, }])" : ""}] \
        [expr {[llength $clocks] ? ": [join $clocks {, }]" : ""}]]
}
verdict [expr {100.0 * ($longest - $shortest) / $longest <= $length_spread}] balance \
    "lengths $shortest to $longest (within $length_spread%)"

if {$failures} {
    puts "scan check: $failures failed"
    exit 1
}
puts "scan check: all passed"
