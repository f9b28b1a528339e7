Release 1.3 layout: run rt-16 and its three attempts
===================================================

rt-16 is the first layout closed with the 90 MHz constraints (``constraints/flow.sdc``
reads ``constraints/func_90.sdc``), on the RTL of release 1.3: the core copy of
``hresetn`` from an hclk register, the output register enabled by TREADY alone, and the
enable flops of the regional gates on a delay chain. It ran ``make route THREADS=8`` on
a clean checkout of commit 73e2e5e with an empty build folder, and each later attempt
restarted from the stage that its fix changed, in the same folder. The before column of
the grade is in ``runs/before-90.rst``.

Attempt 1 (commit 73e2e5e, stopped in global route)
---------------------------------------------------

Synthesis, placement and the tree step ran as planned. The tree step built the delay
chain of the enable flops::

    clock_trunk: enable flops 0.884 ns at the root, 2 delay cells of 1.061 ns, now 2.865 ns against 3.139 ns

and the repair after it ended at +0.063 ns (placement parasitics, 90 MHz). Global route
then stopped with 46 overflows::

    met2            879629        148421           16.87%             0 /  1 / 26
    met3            688263         63242            9.19%             1 /  0 / 13
    met4            434895         18957            4.36%             0 /  2 /  7
    [ERROR GRT-0116] Global routing finished with congestion.

25 of the 26 entries of the congestion report were SRAM read stubs of line buffers 0
and 2, in the tiles at the macros' read edge (y = 462.3 to 469.2 um) with no vertical
track (``capacity:0 usage:1``). The read buffers are placed beside their dout1 pins
before global placement and freed afterwards, and legalization had moved them by up to
12 um (``read_buffer_29`` of ``u_lb2/u_sram_odd``: 2874.5 um in rt-15, 2886.0 um here),
so their stubs left the edge through a neighbouring tile column. Fix (commit 0da69be):
the read buffers stay FIRM after global placement, sized but not moved.

Attempt 2 (commit 0da69be, from placement, stopped in global route)
-------------------------------------------------------------------

Held in place, the buffers halved the overflow, to 23 (met2 15, met3 8), 13 of them read
stubs. ``read_buffers.tcl`` centred each buffer on its pin, which puts the buffer's input
pin 1.4 um left of the dout1 pin, and where the pin lies within 1.4 um of a tile edge the
input falls in the next column (``u_lb0/u_sram_even/read_data_28``: dout1 at 1277.27 um in
tile 1276.5 to 1283.4, buffer input at 1275.85 um). In rt-15 legalization had happened to
move that buffer right, into the pin's column. Fix (commit 937b597): the buffer's input
pin is placed straight above or below its dout1 pin, in the same tile column::

    read_buffers: 256 buffers at the dout1 pins, the farthest 10.0 um from its pin, 0 with the input in another tile column

Attempt 3 (commit 937b597, from placement, routed)
--------------------------------------------------

Global route ended with no overflow, the repair after it at +0.104 ns (setup, global-route
parasitics, 90 MHz) and +0.120 ns (hold), and detailed route with 0 violations and no
antenna violation, in 65 minutes from placement. The layout was then timed and its clock
tree read with the checkout of commit 3ebbcb4 (``make handoff`` for both grades, the class
report and the clock report at ss). The clock report read::

    clock_report: core flops behind a gate (%)            98.64    >= 90.0  PASS 7592 of 7697
    clock_report: core_clk insertion (ns)                 3.618   <= 3.500  FAIL u_lb0/queue_words_q[10]$_DFFE_PN0P_/CLK
    clock_report: core_clk skew, both legs (ns)           0.531   <= 0.600  PASS earliest u_output/skid_tag_q[1][0]$_DFFE_PP_/CLK
    clock_report: trunk latency, region 2 (ns)            2.029             INFO sinks 3.327 to 3.618, 112 pins
    clock_report: trunk latency, region 6 (ns)            1.999             INFO sinks 3.086 to 3.404, 253 pins

Every other region's latest sink lay between 3.404 and 3.493 ns. The tree step had
trimmed every region to 3.79 to 3.83 ns at placement parasitics, and routed the regions
came out about 0.35 ns earlier, but region 2 only 0.18 ns earlier and region 6, the one
region without padding that set the trim target at 3.841 ns, 0.42 ns earlier. Region 2's
latest sink sits below ``clknet_2_3_0_clock_tap_2``, a leaf level that drives nine
clones made by the leaf splits and two antenna diodes over a 418 x 498 um box, with
1,369 um of routed wire (0.349 pF, 0.531 ns of slew at the clones' inputs at ss). In
rt-15 region 2 set the target and routed like the others (3.753 ns estimated, 3.413 ns
routed).

The flow is deterministic at 8 threads, so the clean run rt-17 of commit 3ebbcb4 (whose
flow inputs differ from attempt 3 only in an exception that matches no path) builds this
same layout: its global route ended with the same figures (+0.104 ns, 535 weak drivers
sized, the same SRAM branch arrivals). Fix (commit bcdd506): when the trunk is trimmed,
region 2 counts its leaf delay 0.16 ns longer and region 6 0.07 ns shorter, as the banks
already count theirs 0.25 ns longer. The next run, rt-18, rebuilds the layout from the
tree step on rt-17's synthesis and placement.
