# both modes on the built trees, for the repairs of this stage
set ::clock_tree_built 1
source $::env(LDIM_ROOT)/flow/modes.tcl
