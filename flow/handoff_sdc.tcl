# constraints of one mode with the port budgets worked out against the final trees
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $out/ldim_max.spef
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/$::env(VIEW)_$::env(MODE).sdc
