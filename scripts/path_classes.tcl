# usage: DEF=ldim.def SPEF=ldim.spef CORNER=ss|tt|ff MODE=func|shift MACRO_LEFS="..." MACRO_LIBS="..." openroad -exit scripts/path_classes.tcl
# SPEF=placement estimates the wires of a placed design instead (with propagated clocks if TREE=1),
# SDC names other constraints than the mode's, and UNITS=1 splits the lane, pixel and engine classes by the unit or stage that the path ends in.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner $::env(CORNER)
set mode $::env(MODE)
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set margin 0.5

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $cell_libs/[dict get $libraries $corner].lib
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF)
set sdc constraints/ldim_$mode.sdc
if {[info exists ::env(SDC)] && $::env(SDC) ne ""} {
    set sdc $::env(SDC)
}
set ::units [expr {[info exists ::env(UNITS)] && $::env(UNITS)}]
if {$::env(SPEF) eq "placement"} {
    if {[info exists ::env(TREE)] && $::env(TREE)} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    if {[info exists ::env(TREE)] && $::env(TREE)} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    estimate_parasitics -placement
} else {
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # the SDC sets the output loads after the parasitics, which the timer only takes in on the next read
    read_spef $::env(SPEF)
}

# instances that set a class by themselves
set srams {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
    dict set srams [get_full_name $cell] 1
}
set lockups {}
foreach cell [get_cells -quiet scan_lockup_*] {
    dict set lockups [get_full_name $cell] 1
}
puts "instances $mode $corner srams [dict size $srams] lockups [dict size $lockups]"
if {[dict size $srams] == 0 || [dict size $lockups] == 0} {
    puts "no SRAM or lockup latch found"
    exit 1
}

# a path takes the first class that fits: its start, the clocks it crosses, then its end
proc path_class {start end start_clock end_clock} {
    set start_cell [string range $start 0 [expr {[string last / $start] - 1}]]
    set end_cell [string range $end 0 [expr {[string last / $end] - 1}]]
    set end_pin [string range $end [expr {[string last / $end] + 1}] end]
    if {[dict exists $::lockups $start_cell] || [dict exists $::lockups $end_cell]} {
        return lockup
    }
    if {$start_cell eq "" && [string match *_rst_n $start]} {
        return reset_input
    }
    if {$start_cell eq "" || $end_cell eq ""} {
        return port
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return crossing
    }
    if {[dict exists $::srams $start_cell]} {
        return sram_read
    }
    if {[dict exists $::srams $end_cell]} {
        return sram_input
    }
    if {$end_pin in {RESET_B SET_B}} {
        return reset_release
    }
    if {$end_pin eq "SCD"} {
        return scan_chain
    }
    if {$end_pin eq "GATE"} {
        return clock_gate
    }
    if {[string match {u_spread_engine.g_lane\[*\].u_lane.*} $end_cell]} {
        if {$::units && [string match u_level_ram* $start_cell]} {
            return lane:level_broadcast
        }
        if {$::units} {
            regexp {u_lane\.([a-z_]+)} $end_cell -> register
            return lane:$register
        }
        return lane
    }
    if {[string match u_pixel_path.* $end_cell]} {
        if {$::units && [regexp {\.(u_[a-z_]+)\.} $end_cell -> stage]} {
            return pixel:$stage
        }
        if {$::units} {
            return pixel:u_pixel_path
        }
        return pixel
    }
    if {$::units && [regexp {^u_spread_engine\.(u_[a-z_]+)\.} $end_cell -> stage]} {
        return other:u_spread_engine.$stage
    }
    regexp {^[^.]+} $end_cell unit
    return other:$unit
}

proc clock_name {path_end property} {
    if {[catch {get_property $path_end $property} clock] || $clock in {"" NULL}} {
        return ""
    }
    return [get_name $clock]
}

# every endpoint's worst path, then the paths that a worse one of another class can hide at the same endpoint
set queries {{}}
lappend queries [list -from [all_inputs -no_clocks]]
lappend queries [list -from [get_cells [dict keys $srams]]]
lappend queries [list -from [get_cells [dict keys $lockups]]]
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            lappend queries [list -from [all_registers -clock_pins -clock $launch] -to $capture]
        } else {
            lappend queries [list -from $launch -to $capture]
        }
    }
}

foreach delay {max min} {
    set near {}
    set worst {}
    set paths 0
    foreach query $queries {
        foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
            set start_pin [get_property $path_end startpoint]
            set end_pin [get_property $path_end endpoint]
            set start [get_full_name $start_pin]
            set end [get_full_name $end_pin]
            set slack [get_property $path_end slack]
            set class [path_class $start $end [clock_name $path_end startpoint_clock] [clock_name $path_end endpoint_clock]]
            incr paths
            if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
                dict set worst $class [list $slack $start $end $start_pin $end_pin]
            }
            if {$slack < $margin} {
                dict set near $class $end 1
            }
        }
    }
    if {$paths == 0} {
        puts "no $delay paths found"
        exit 1
    }

    # one line a class, then the leading path of each
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end
        set count [expr {[dict exists $near $class] ? [dict size [dict get $near $class]] : 0}]
        puts [format "class %s %s %s %s %.4f %d %s %s" $mode $corner $delay $class $slack $count $start $end]
    }
    foreach class [lsort [dict keys $worst]] {
        lassign [dict get $worst $class] slack start end start_pin end_pin
        puts "path $mode $corner $delay $class"
        if {[string first / $start] < 0} {
            set from [list -from [get_ports $start]]
        } else {
            set from [list -through $start_pin]
        }
        report_checks -path_delay $delay {*}$from -to $end_pin -format full_clock_expanded \
            -fields {input_pins slew cap fanout} -digits 3
        puts "end path"
    }
}
puts "path classes $mode $corner: done"
