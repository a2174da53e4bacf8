# every input but the clocks reaches the logic through one buffer of its own. The port buffering of the
# flow left led_rst_n on an or2 of the reset logic, which the sign-off's port check fails.
set block [ord::get_db_block]
set clocks {pix_clk cfg_clk led_clk scan_clk}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in $clocks || $net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [regexp {__(clk)?buf_} [[[lindex $loads 0] getMaster] getName]]} {
        continue
    }
    if {[llength $loads] == 0} {
        continue
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [$net getName]] -buffer_name input_buffer
    puts "input buffers: $name had [llength $loads] loads and no buffer of its own"
}
