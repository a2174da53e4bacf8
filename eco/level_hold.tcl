# Revision 0x02 (level hold) in metal alone on the base's final DEF: spare cells of the fabric are taken
# off their tie nets and wired in, and only the nets that this touches are routed again, on met1 to met4.
# Every other net is held: in this scratch session it is made special, with its routed shapes as special
# wires, so that the router treats it as fixed metal. The routed nets are then spliced into the base's DEF
# (eco/splice_nets.py), so that nothing else in the layout can change.
#
# Environment: BASE_DEF, MACRO_LEFS and WORK_DIR, which gets edited.def, edited.v, touched_nets.txt and
# spares_used.txt.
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
set used {}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base"
    }
    return $inst
}

proc net {name} {
    set found [$::block findNet $name]
    if {$found eq "NULL"} {
        error "no net $name in the base"
    }
    return $found
}

proc pin_net {inst_name pin} {
    set iterm [[instance $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return [$iterm getNet]
}

# the unused spare of a kind nearest to an instance of the base, within the fabric's reach of a spare
# flip-flop (195 um of route, measured here as the Manhattan distance between the cells' origins)
proc spare {kind near} {
    lassign [[instance $near] getLocation] x y
    set best NULL
    set best_distance inf
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_g(\[0-9\]+)_$kind\$" $name] || $name in $::used} {
            continue
        }
        lassign [$inst getLocation] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no spare $kind left"
    }
    set distance [expr {$best_distance / double([$::block getDefUnits])}]
    if {$distance > 195.0} {
        error [format "the nearest spare $kind to $near is %.1f um away" $distance]
    }
    lappend ::used [$best getName]
    puts [format "spare %-22s for %-50s %6.1f um" [$best getName] $near $distance]
    return [$best getName]
}

proc group_of {spare_name} {
    regexp {^(spare_g[0-9]+)_} $spare_name -> group
    return $group
}

proc touch {net} {
    if {[$net getName] ni $::touched} {
        lappend ::touched [$net getName]
    }
}

# moves a pin to a net, and marks both the net it leaves and the net it joins
proc wire {inst_name pin net} {
    set iterm [[instance $inst_name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set created [odb::dbNet_create $::block $name]
    $created setSigType SIGNAL
    return $created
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

# base registers that each new bit stands beside
set enable_register {u_register_file.config_registers[92]$_DFFE_PP0P_}
set enable_holding {u_config_sync.holding[92]$_DFFE_PP_}
set enable_pending {u_config_sync.pending[92]$_DFFE_PP0P_}
set enable_active {u_config_sync.config_active[92]$_DFFE_PP0P_}

# Each new flip-flop's clock pin joins a leaf net of its domain's tree, chosen by arrival at ff and ss in
# both modes (runs/25_eco_trial.rst). In shift mode every tree carries scan_clk, and the path from the
# holding copy to the pending copy keeps hold without a delay cell only if the holding copy's leaf is no
# earlier than the pending copy's. The nearest leaf of each meets that.

# Each reset pin takes its domain's synchronized reset from the buffer of the reset tree nearest its group
# (net7695 of cfg_clk's, net7674 and net7545 of pix_clk's), since a stub of 170 um on the buffer that resets
# the neighbouring bits gave 0.94 ns of slew at ss.

# CTRL bit 1, beside CTRL bit 0. The scan multiplexer is the write enable: _20349_ is low in the cycle that
# writes CTRL. The data is cfg_wdata[1] inverted again by a spare inverter from _01025_, an inv_2 of its
# input buffer tree beside group 17, since the inv_1 nearer CTRL bit 0 (_01024_) gave 0.84 ns of slew at
# ss with the stub to the spare, and a buf_4 farther off (net10481) left a short at its pin.
set ctrl [spare dfr0 $enable_register]
set hold_ctrl [new_net hold_ctrl]
wire $ctrl Q $hold_ctrl
wire $ctrl SCD $hold_ctrl
wire $ctrl SCE [net _20349_]
set write_data [spare inv1 $ctrl]
set hold_write_data [new_net hold_write_data]
wire $write_data A [net _01025_]
wire $write_data Y $hold_write_data
wire $ctrl D $hold_write_data
wire $ctrl RESET_B [net net7695]
wire $ctrl CLK [net clknet_leaf_20__00513_]

# the flip-flop's Q cannot drive the wire to the holding copy and the read path (143 fF at ss against
# 115 fF), so the group's buffer takes them
set ctrl_buffer [spare buf0 $ctrl]
set hold_ctrl_out [new_net hold_ctrl_out]
wire $ctrl_buffer A $hold_ctrl
wire $ctrl_buffer X $hold_ctrl_out

# pending copy, through a spare mux on the same select as the other fields, so that the crossing keeps
# its qualifier. The holding copy stands in the same group, because a flip-flop's Q cannot drive the
# 290 um between groups 15 and 16 (1.41 ns of slew at ss), and the group's buffer drives the pending copy
# to the active copy.
set pending [spare dfr0 $enable_pending]
set pending_mux [spare mux0 $pending]
set pending_buffer [spare buf0 $pending]
set hold_pending [new_net hold_pending]
set hold_pending_out [new_net hold_pending_out]
set hold_pending_next [new_net hold_pending_next]
set pending_load [[[pin_net $enable_pending D] getFirstOutput] getInst]
if {[[$pending_load getMaster] getName] ne "sky130_fd_sc_hd__mux2_1"} {
    error "the pending copy of the enable is not loaded through a mux"
}
# the select comes from the inv_2 of its buffer tree nearest group 16 (net3980), since the inv_1 that drives
# the enable's mux gave 0.90 ns of slew at ss with the stub to the spare
set pending_select [net net3980]

# holding copy, loaded with the other fields where the request rises (the DE net of the enable's copy)
set holding [spare dfx0 $pending]
set hold_holding [new_net hold_holding]
wire $holding Q $hold_holding
wire $holding D $hold_holding
wire $holding SCD $hold_ctrl_out
wire $holding SCE [pin_net $enable_holding DE]
wire $holding CLK [net clknet_leaf_5__00513_]

wire $pending_mux A0 $hold_holding
wire $pending_mux A1 $hold_pending
wire $pending_mux S $pending_select
wire $pending_mux X $hold_pending_next
wire $pending D $hold_pending_next
wire $pending Q $hold_pending
wire $pending RESET_B [net net7674]
wire $pending CLK [net clknet_leaf_192__00522_]
wire $pending_buffer A $hold_pending
wire $pending_buffer X $hold_pending_out

# active copy, taken at the frame start: _00612_ is the capture strobe, high in the cycle that takes it
set active [spare dfr0 $enable_active]
set hold_active [new_net hold_active]
wire $active Q $hold_active
wire $active D $hold_active
wire $active SCD $hold_pending_out
wire $active SCE [net _00612_]
wire $active RESET_B [net net7545]
wire $active CLK [net clknet_leaf_133__00522_]

# the sequencer's decision: _28668_ starts a level run on enable and a good last frame, and now takes the
# frame as good only if not held with a valid set. _02616_ is the inverse of frame_was_good.
set decision [spare aoi0 _28668_]
set hold_frame_good [new_net hold_frame_good]
wire $decision A1 $hold_active
wire $decision A2 [net u_sequencer.levels_valid]
wire $decision B1 [net _02616_]
wire $decision Y $hold_frame_good
wire _28668_ C $hold_frame_good

# and _22639_, which sends the blanking to the grid rows on a valid set when the frame was not good, takes
# the inverse, so that a held frame rebuilds the grid rows from the held set
set decision_inverse [spare inv0 $decision]
set hold_frame_bad [new_net hold_frame_bad]
wire $decision_inverse A $hold_frame_good
wire $decision_inverse Y $hold_frame_bad
wire _22639_ A $hold_frame_bad

# read data bit 1, where the read multiplexer joins its terms, beside the decode: _20841_ (a41oi) takes the
# inverted terms of the registers on its A pins and the read strobe on B1. ID (address 0, _00714_) now reads 1
# there, and CTRL (address 1) reads hold, so their inverted term is ANDed into pin A4. Joining here sends the
# bit to its register over the wire that the base already buffers. Address 1 is taken as _00677_ and net1114,
# the inputs of its own decode gate, whose nor2b_1 output cannot drive one more wire (1.41 ns of slew at ss).
set read_gate_high _20841_
set read_ctrl [spare and0 rebuffer1114]
set read_term [spare aoi0 _20743_]
set read_join [spare and0 $read_gate_high]
set hold_read_ctrl [new_net hold_read_ctrl]
set hold_read_n [new_net hold_read_n]
set hold_read_term [new_net hold_read_term]
wire $read_ctrl A [net net1114]
wire $read_ctrl B $hold_ctrl_out
wire $read_ctrl X $hold_read_ctrl
wire $read_term A1 [net _00677_]
wire $read_term A2 $hold_read_ctrl
wire $read_term B1 [net _00714_]
wire $read_term Y $hold_read_n

# the a21oi_2 cannot drive the 150 um to group 16 (1.17 ns of slew at ss), so an inverter pair carries the
# term across, one inverter in each group
set read_send [spare inv0 $read_term]
set read_receive [spare inv0 $read_join]
set hold_read [new_net hold_read]
set hold_read_n_local [new_net hold_read_n_local]
wire $read_send A $hold_read_n
wire $read_send Y $hold_read
wire $read_receive A $hold_read
wire $read_receive Y $hold_read_n_local
wire $read_join A [pin_net $read_gate_high A4]
wire $read_join B $hold_read_n_local
wire $read_join X $hold_read_term
wire $read_gate_high A4 $hold_read_term

# read data bit 0: the ID's low byte becomes 0x02, so the term of address 0 (_00714_) leaves bit 0 at
# _20781_ (a221oi), whose pin C1 goes to the low tie of the group that bit 1 uses
wire _20781_ C1 [net [group_of $read_join]_lo]

# the used groups' tie nets are routed again too, since their stubs to the freed pins go
foreach name $used {
    touch [net [group_of $name]_lo]
    touch [net [group_of $name]_hi]
}
set file [open $work/spares_used.txt w]
puts $file [join $used \n]
close $file

# the new registers of the reference netlist that the spare flip-flops stand for
set file [open $work/registers.txt w]
puts $file "$ctrl u_register_file.config_registers\[93\]\$_DFFE_PP0P_"
puts $file "$holding u_config_sync.holding\[93\]\$_DFFE_PP_"
puts $file "$pending u_config_sync.pending\[93\]\$_DFFE_PP0P_"
puts $file "$active u_config_sync.config_active\[93\]\$_DFFE_PP0P_"
close $file
set file [open $work/touched_nets.txt w]
puts $file [join $touched \n]
close $file
puts "[llength $used] spare cells used, [llength $touched] nets touched"
write_def $work/edited.def
write_verilog $work/edited.v
