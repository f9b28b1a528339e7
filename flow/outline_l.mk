# The L outline

# 3,100 x 2,655 um, the PHY in the upper-right notch of 1,550 x 1,305 um
export DIE_AREA  = 0 0 3100 0 3100 1350 1550 1350 1550 2655 0 2655
export CORE_AREA = 1.38 2.72 3098.56 2.72 3098.56 1346.4 1548.34 1346.4 1548.34 2652.0 1.38 2652.0

# The decoder band between the far SRAM group and the notch is 370 um high, and its XOR cones crowd the rx
# edge without a density screen.
export DECODER_SCREEN = 1

# trunk corrections, measured on this outline's routing
export TRUNK_CORRECTIONS = $(PROJECT_DIR)/flow/trunk_l.tcl
