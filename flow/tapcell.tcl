# rows are cut 20 um around each macro, so the 40 um gaps between macros hold none. Pieces under 15 um,
# in the strips between the macros and the core edge, are dropped, so those strips keep no row too short
# for a tap.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 20 -halo_width_y 20 -row_min_width 15
