source $::env(LDIM_ROOT)/flow/spare_cells.tcl
source $::env(LDIM_ROOT)/flow/sram_capture.tcl
source $::env(LDIM_ROOT)/flow/input_buffers.tcl
source $::env(LDIM_ROOT)/flow/scan_stitch.tcl
source $::env(LDIM_ROOT)/flow/gate_enables.tcl
