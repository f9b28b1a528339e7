# Well taps

# Cut the rows 5 um clear of each SRAM's sides and 2 um clear of its top and bottom edges, and tap every row at most
# 14 um apart. The SRAM read buffers then sit in the first row, in the global routing cell of their dout1 pins.
# Two rows away, the stub crossed into the next cell, and where a met4 strap stands beside the pin, global route
# sent it up to 228 um round (runs/rt-4.rst).
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5.52 -halo_width_y 2.0
