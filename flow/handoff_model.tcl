# timing model of one corner, with only that corner's libraries loaded, because with several loaded
# every model takes the slow corner's clock-to-output
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $out/ldim_$::env(RC_CORNER).spef

# the model's constraints leave out the driving cell, which would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name $::env(VIEW)_$::env(CORNER) -cell_name ldim $out/$::env(VIEW)_$::env(CORNER).lib
