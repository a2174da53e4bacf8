source $::env(LDIM_ROOT)/flow/sram_clocks.tcl
detach_sram_clocks
source $::env(LDIM_ROOT)/flow/scan_clock.tcl
