# Well taps

# Cut the rows 5 um clear of each SRAM and tap every row at most 14 um apart.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5.52 -halo_width_y 5.44
