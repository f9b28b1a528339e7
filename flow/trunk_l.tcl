# Trunk corrections of the L

# The banks' leaf trees overlap among the delay buffer's flops, and routed they came out 0.12 to 0.31 ns later
# against the other regions than the placement estimate had them (rt-8). The trunk therefore counts their
# leaf delay as this much longer, so that they reach their sinks earlier by as much.
variable bank_allowance 0.25

# Two regions routed unlike the others in rt-16: against the tree step's estimate the regions' latest sinks came
# out 0.35 ns earlier at ss, but region 2's only 0.18 ns earlier (a leaf level of 1,370 um with nine clones and
# two diodes) and region 6's, which set the trim target, 0.42 ns earlier. Region 2 then set the insertion at
# 3.618 ns against 3.5. Their leaf delays are counted as this much longer (region 2) and shorter (region 6).
variable region_allowances {2 0.16 6 -0.07}
