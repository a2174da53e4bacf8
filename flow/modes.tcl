# both modes at both corners, so that repairs see shift paths between the trees too
set_mode func
read_sdc $::env(LDIM_SDC)

# the shift scenes come first, so that port budgets find the registers' arrivals
set_mode shift
if {![info exists ::shift_scenes]} {
    define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
    define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
    set ::shift_scenes 1
}
read_sdc $::env(LDIM_SHIFT_SDC)

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    set_mode func
    set_propagated_clock [all_clocks]
}
set_mode func
