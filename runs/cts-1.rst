First core_clk trunk
====================

Run cts-1 built the planned trunk (``flow/clock_trunk.tcl``) on a copy of the placed
database of 07:22 and let the tree builder make only the leaf trees below the taps.
``scripts/clock_report.tcl`` then read the result at each corner with placement
parasitics. The step took 88 s, of which the hook took 61 s (two trial tree sessions
for balancing).

============================================ ======== ======== ======== ======
target                                       ss       tt       ff       limit
============================================ ======== ======== ======== ======
core_clk insertion (ns)                      4.134    2.401    1.684    3.5
core_clk skew over both legs (ns)            0.290    0.214    0.181    0.6
arrival at the nine gate CLK pins (ns)       0.643    0.351    0.237    1.2
core flops behind a regional gate            99.05%   99.05%   99.05%   90%
fwd_clk insertion / skew (ns)                2.196 /  1.255 /  0.860 /  3.0 /
                                             0.047    0.029    0.022    0.5
============================================ ======== ======== ======== ======

Trunk latency per region at ss (ns): region 0 2.03, 1 2.80, 2 2.81, 3 3.22, 4 2.63,
5 3.01, 6 2.65, 7 2.33, 8 2.38, ungated 2.82.

Cause of the insertion miss: the root mux takes 0.45 to 0.59 ns, a clkbuf_16 stage
0.32 ns at 300 um and 0.73 ns at 1,300 um, and the leaf trees below the taps 1.2 to
2.0 ns, since the regions are spread over the die (pl-2). Region 0 alone has 3,116
sinks. Padding and tree settings cannot remove 0.63 ns. The fix is in the placement:
regions held near their taps (the decoder in its band, the far line-buffer logic
beside its SRAMs), which shortens both the trunks and the leaf trees.

Not checked in this run: routing with the trunk's non-default rule, extracted
parasitics, and the setup and hold of the enable flops, which are clocked about
3.5 ns before their regions at ss.
