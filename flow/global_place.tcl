source $::env(LDIM_ROOT)/flow/sram_capture.tcl
source $::env(LDIM_ROOT)/flow/scan_stitch.tcl
