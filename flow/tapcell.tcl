# Well taps

# Cut the rows 5 um clear of each SRAM's sides and one row clear of its top and bottom edges, and tap every row at
# most 14 um apart. With one row, the SRAM read buffers sit in the global routing cell of their dout1 pins; with
# two, the stub crossed into the next cell, and where a met4 strap stands beside the pin, global route sent it
# up to 228 um round (runs/rt-4.rst).
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5.52 -halo_width_y 2.72
