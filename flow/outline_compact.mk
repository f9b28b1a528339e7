# The compact outline

# The L with its bottom leg cut from 1,350 to 1,078 um (272.0 um: 10 met5 strap pitches, 100 rows, 400 met3
# tracks), so that the met5 straps stay on the chip grid's lines with the PHY abutted at the notch.
# 3,100 x 2,383 um, notch 1,550 x 1,305 um.
export DIE_AREA  = 0 0 3100 0 3100 1078 1550 1078 1550 2383 0 2383
export CORE_AREA = 1.38 2.72 3098.56 2.72 3098.56 1074.4 1548.34 1074.4 1548.34 2380.0 1.38 2380.0

# Only 134 um of core remain over the far upper SRAM row, shared by its write pins, the rx input buffers and the
# trunk, so the band gets no density screen.
export DECODER_SCREEN = 0

# trunk corrections, measured on this outline's routing
export TRUNK_CORRECTIONS = $(PROJECT_DIR)/flow/trunk_compact.tcl

# Drivers of strength 2 are sized up after global route too (flow/global_route.tcl): in rt-20 a buf_2 on a
# 320 um net and an a21oi_2 in the output port's channel read 0.99 and 0.85 ns of slew at sign-off.
export WEAK_DRIVER_STRENGTHS = 0 1 2

# no track reserve in the routing cells along the SRAM edges (flow/global_route.tcl)
export SRAM_EDGE_FULL_TRACKS = 1
