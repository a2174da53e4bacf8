# rows are cut inside the macro halos, so no short row forms beside a macro
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 20 -halo_width_y 20
