Closure run rt-6: SRAM clock pins, the test_clk branches, weak drivers and the trial trees
==========================================================================================

Runs rt-6a and rt-6 start from the placed database of rt-5 (``build/flow`` of rt-5 copied,
placement inputs unchanged, so only the clock tree step onwards ran again) at 8 threads. The
working tree was commit 6314741 with the changes below, which were committed as b493513
together with the three further fixes at the end of this record. so-6 is
``SIGNOFF_REUSE_LAYOUT=1 THREADS=14 bash scripts/signoff.sh`` on the routed layout of rt-6:
the hand-off views and their checks, ``make paths``, the whole ``signoff run`` and the
project's own scripts.

What so-4 left open, and the causes found
-----------------------------------------

1. **core_clk insertion 3.506 ns and skew 0.604 ns at ss** (own clock report, so-4), at
   ``u_lb2/u_sram_odd/u_macro/clk0``. The SRAM branch of region 4 arrived 0.2 ns after the
   twin branch of region 5 (the last SRAM buffer's input at 2.990 ns against 2.870 ns, slew
   0.573 against 0.431 ns). Its tap net ``clock_tap_sram4`` ran 752 um on met1: global
   route had given it an antenna diode and, rerouting it, dropped its non-default rule
   (``GRT-0273 Disabled NDR (to reduce congestion) for net: clock_tap_sram4``). Reading the
   guides of every clock net showed a second cause common to all SRAM branches: one buffer
   between an SRAM's two clock pins drove about 1,000 um of leaf wire (the pins lie on
   opposite sides of the SRAM), and the router gives leaf clock nets the signal layers:
   330 to 980 um of met1 and about 380 um of met2 on each of the eight SRAM leaf nets.
   The trunk is balanced on placement estimates, which do not see that, so the SRAM
   branches came out later than the registers' branches after routing.
2. **test_clk port skew 1.717 ns in the shift mode**. The test_clk net from its input
   buffer to the bc_clk and fwd_clk muxes carried four buf_2 from placement repair over
   1,250 um (``u_clock_reset/place14362`` to ``place14365``), and a buf_16 from the wire
   bound after global route; the flow knows test_clk only as a virtual clock and repaired
   the net as data. The trunk then built its own stage from the last of those buffers.
3. **Slew 0.794 ns on ``u_output/_0227_``**. Read with the global-route parasitics of rt-5,
   its driver ``u_output/_1532_`` (o21ai_1) showed 0.523 ns, just under the 0.525 ns that
   the 30% slew margin repairs to; routed, the net took 109 um against 76 um in the guide,
   in the crowded channel between the SRAM rows, and 24 fF against 15 fF. Of the
   166 signal nets over 0.55 ns routed in rt-5, 1 was over the limit and the next was at
   0.658 ns, most of them weak drivers in the same channel.

Fixes
-----

* A clkbuf_16 beside each SRAM clock pin (``clock_sram_<region>_<n>_clk0``/``_clk1``), fed
  by the buffer between the pins, whose net is now a trunk net (met3 and met4, the trunk's
  rule, dont_touch). Leaf nets to the SRAMs are a few um long.
* The trunk takes the placement buffers off each test_clk branch (``unbuffer``), builds
  the branch from the port's input buffer in stages of its own, and holds the branch nets
  and the input buffer's net dont_touch through the post-tree repair and the repair after
  global route; ``flow/global_route.tcl`` releases them after that repair, before antenna
  repair.
* After the repair at global route, every driver of strength 0 or 1 whose loads see more
  than 0.45 ns (60% of the limit; 1.52 times that is 0.68 ns) is sized up to strength 2
  (``upsize_weak_drivers``): 523 cells in rt-6.

Run rt-6a: the trim target rose
-------------------------------

With those three fixes the tree step's trim brought every region to 3.790 ns at placement
parasitics (rt-5: 3.757 ns). Region 6 had no padding left and set the target: its leaf
tree had been split after the tree step (``clknet_..._clock_tap_6_part*``), and the 15
clones on one net below its root arrived at 0.47 ns of slew. The trunk had been balanced
on trial trees that were not split, which read region 6 0.28 ns early, and the trim can
only add delay. No clock net took guides on met1 or met2 for more than 30 um.

Fix: the trial session splits its trees as the flow does (``split_leaves`` with the same
limit and rounds, now variables of ``flow/clock_trunk.tcl``).

Run rt-6: routed, and sign-off run so-6
---------------------------------------

The trim target fell to 3.634 ns (region 0, which has no padding), every region ending
between 3.607 and 3.655 ns. Global route: no overflow, 819 buffers in 585 nets from the
repair, 523 weak drivers sized up, 39 hold buffers, the six held nets released; one trunk
net lost its rule after a diode (``clock_sram_2_1_out``) but stayed on met3 and met4.
Detailed route ended at 0 violations.

so-6 ended ``SIGNOFF FAIL valemount_des (not signed off): 28 passed; failed: electrical;
open: clocks``. The electrical failure is the pending row itself: nothing was left under it.

=================================  ===================  ===================
figure                             so-4 (rt-5)          so-6 (rt-6)
=================================  ===================  ===================
worst slew at ss                   0.794 ns (2 pins)    0.587 ns, 0 over
worst dout1 load at ss             under 27.56 fF       14.38 fF
test_clk port skew, shift, ss      1.717 ns (36 over)   1.149 ns, 0 over
clock-pin slew at tt               140 ps               222 ps (14 over)
core_clk insertion at ss (own)     3.506 ns             3.356 ns
core_clk skew at ss (own)          0.604 ns             0.529 ns
func setup at ss                   +0.169 ns            +0.356 ns
hold at ff                         +0.092 ns            +0.077 ns
power                              142.9 mW             142.9 mW
=================================  ===================  ===================

Every own step passed but the ``signoff`` step. The clock-pin slew at tt came back:
``u_lb0/read_entry_q[0]`` read 222 ps on ``clknet_3_6__leaf_clock_tap_2_part2``, a part
whose one far sink stood 870 um from the four others (at placement 0.18 ns at ss, within
the split limit, but routed on signal layers), and ``u_lb0/read_entry_q[1]`` and ``[8]``
209 ps on a leaf net that also drove a dummy load of the tree builder 750 um away. The
test_clk port skew passed with 51 ps to spare: the hclk branch had one stage over 740 um,
and the hclk port registers met test_clk earliest (2.321 ns against a mean of 3.469 ns).

Further fixes (b493513)
-----------------------

* A leaf net is also split until no part's sinks span more than 400 um (half-perimeter).
* The tree builder places no dummy loads (``-dont_use_dummy_load``); the trim balances.
* Every test_clk branch has two stages at least.

Run rt-6c: the further fixes, routed
------------------------------------

rt-6c took the tree step of rt-6 again with the fixes of b493513, then global route and
detailed route at 6 threads (``make route NUM_CORES=6``), alongside the clean rebuild rt-7.
The trim brought every region to 3.701 ns at placement parasitics (region 2, split further,
set the target), and the own clock report read insertion 3.532 ns and skew 0.418 ns with
placement parasitics (rt-6 at the same step: 3.476 and 0.532 ns, routed 3.356 and
0.529 ns).

Its first global route stopped in antenna repair, which tried to give a diode to an SRAM
read stub held dont_touch (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net
u_lb2/u_sram_even/read_data_13``); the first attempt of the clean rebuild rt-7 stopped at
the same place. Commit ab2e5ca releases the stubs with the other held nets after the
repair at global route, and the second global route of rt-6c went through: 517 weak
drivers sized up, 263 held nets released, no overflow. Antenna repair at global route
gave ``clock_test_bc_1_out`` (the last net of a test_clk branch, into the mux's ``A1``)
11 diodes in each of its last rounds without clearing it; detailed route's own antenna
repair settles such nets.

``signoff run --only clocks,electrical -j 6`` on the routed rt-6c, with the pending rows
of so-6 still in place, passed every item but the rows themselves ("nothing fails under
the pending row"): clock-pin slew at tt 131 ps (``u_framer/frame_q[32]``), test_clk port
skew in shift 1.055 ns at ss (hclk port registers at 2.426 ns, mean 3.481 ns), worst
signal slew at ss 0.602 ns on an SRAM address pin, no pin over its limit.
