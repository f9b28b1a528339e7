Valemount-DES integration guide
===============================

Valemount-DES (``valemount_des``) is the camera-link deserializer of the camera test
chip, hardened flat on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The chip carries two copies, and each is placed beside its own SerDes PHY. The
PHY fills the notch of the block's L-shaped outline and meets the block on the notch's
two inner edges. The fabric, the core clock and the test signals enter on the left
edge, and the video stream leaves on the bottom edge.

This guide gives what you need to place, supply, clock, time and test a copy of release
1.5, on either of its two outlines (see Compact outline). Where a section gives the L's
figures only, those of the compact outline are in the run record of its layout rt-30
(``runs/rt-29.rst``). Both outlines of release 1.5 are signed off. The L's layout rt-32
passed its sign-off runs so-50 (75 MHz) and so-51 (90 MHz) at commit 8ee4978. The
compact outline's layout rt-30 was judged again at commit 8ee4978, and so-52 (75 MHz)
ended ``SIGNOFF PASS valemount_des_compact: 29 passed`` and so-53 (90 MHz) ``SIGNOFF
PASS valemount_des_compact_90: 29 passed``, with every figure equal to that of so-46 and
so-47 at commit df068c7. Both outlines have a new placement and clock tree for the
RTL of release 1.5. The ports and registers are specified in ``doc/interface.rst`` and
the design in ``doc/plan.rst``. Release 1.5 comes in two speed grades, with core_clk at
75 MHz (13.333 ns) or at 90 MHz (11.111 ns). On each outline the two grades share one
layout and every view drawn from it, and each grade has its own timing models and
constraints (see Views). The other clocks, the L's outline and pins, the ports and the
registers are those of release 1.2, and the ports behave the same in both grades, cycle
for cycle. The core copy of ``hresetn`` is released one hclk cycle later than in release
1.2 (see Resets).

Every figure of the L below comes from the routed run rt-32 and from its sign-off runs
so-50 (75 MHz, ``signoff/valemount_des.toml``) and so-51 (90 MHz,
``signoff/valemount_des_90.toml``), as each table says. A figure that depends on the
core_clk period is given for each grade. Layout rt-32 is the routed database of rt-31
(commit df068c7) taken through the routed trunk trim that commit 8ee4978 adds to the
L's ``make route`` (see Core clock trunk latency), and then through the fill cells and
the final steps. It was judged by ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean
checkout of commit 8ee4978. Its build folder held the results of rt-31, whose content
stamps were equal up to detailed routing. The trim, the fill cells and the final steps
ran in that folder by ``make route OUTLINE=l`` on the same content before the run, and
the run found every stage of the flow up to date. The placement database of rt-32 is
therefore byte for byte that of rt-31, rt-29 and rt-27, the first layout of release 1.5,
and so are the abstract, the supply grid and the scan chains. The trim took two trunk
padding cells off region 9, so rt-32 has 44,902 placed cells, two fewer than rt-31. The
placement and the scan chains are not those of release 1.4.1, whose RTL differs. Against
release 1.4.1 the flow splits the leaf trees by group, so that a branch net whose loads
lie in groups more than 200 um apart gets a clone of its buffer for each group, and it
splits the leaf nets of every tree, those of fwd_clk, bc_clk and hclk included. The
trunk trim ends on the smaller padding count when a region's padding swings between
two. The trunk allowances of the L are measured on rt-29 and those of the compact
outline on rt-28 (see Core clock trunk latency). Global route reads the constraints
again and repairs setup to a margin of 0.4 ns instead of 0.15 ns, with 100 congestion
rounds instead of 30. On the L it ends by taking trunk padding off a region whose tap
arrives late on the global routes, and after detailed routing the L's ``make route``
takes padding off a region whose registers are clocked late on the routed wires. The
layout was closed with the 90 MHz constraints. Run so-50 ended ``SIGNOFF PASS
valemount_des: 29 passed`` and so-51 ``SIGNOFF PASS valemount_des_90: 29 passed``, both
reports name the same GDS and database, and ``make signoff`` ended ``signoff: 21 passed,
0 failed``. The hand-off views passed their checks. The clock report at ss, which ``make
handoff`` writes, shows core_clk reaching its latest register 3.439 ns after the block
pin, within the 3.5 ns limit. Figures of release 1.2 (rt-15, so-10 and pwr-3) are given
for comparison only. Coordinates are in um in the block's own frame, in R0 with the
origin at the lower left corner of the bounding box.

Outline
-------

================================== ===================================================
item                               value (rt-32)
================================== ===================================================
bounding box                       3,100 x 2,655 um (8.231 mm2)
outline                            L with corners (0, 0), (3100, 0), (3100, 1350),
                                   (1550, 1350), (1550, 2655), (0, 2655)
area of the L                      6.208 mm2
notch, free for the PHY            x = 1,550 to 3,100, y = 1,350 to 2,655
                                   (1,550 x 1,305 um)
core area at the notch edges       ends at x = 1,547.90 and y = 1,346.40
abstract                           ``CLASS BLOCK``, ``SIZE 3100 BY 2655``, no
                                   ``SYMMETRY`` statement, obstructions on nwell,
                                   pwell, li1 and met1 to met5 drawn as the L polygon
================================== ===================================================

The floorplan, the pins and the supply grid are built as in release 1.2. The abstract of
rt-32 is the same file as those of rt-31, rt-29 and rt-27, byte for byte, and every
figure that this guide gives from rt-32 for the outline, the keep-out, the pins and the
supply is the one it gave for release 1.4.1. A chip floorplan made for release 1.2
therefore holds for both grades of release 1.5.

Compact outline
~~~~~~~~~~~~~~~

Release 1.4 adds a compact outline of the same block: the L with its bottom leg cut by
272.0 um, for a chip that needs the area. The RTL, the SRAMs, the ports, the pins of the
PHY, the clocks and both grades are those of the L, and each outline has its own layout
and views. Take every view of a copy from one outline and one grade (see Views).

================================== ================================ ================================
item                               L                                compact
================================== ================================ ================================
bounding box                       3,100 x 2,655 um (8.231 mm2)     3,100 x 2,383 um (7.387 mm2)
outline                            (0, 0), (3100, 0), (3100, 1350), (0, 0), (3100, 0), (3100, 1078),
                                   (1550, 1350), (1550, 2655),      (1550, 1078), (1550, 2383),
                                   (0, 2655)                        (0, 2383)
area of the L                      6.208 mm2                        5.365 mm2
notch, free for the PHY            x = 1,550 to 3,100,              x = 1,550 to 3,100,
                                   y = 1,350 to 2,655               y = 1,078 to 2,383
notch's inner corner               (1550, 1350)                     (1550, 1078)
forward PHY pins (met2)            y = 1,350 edge, x = 1,940.05 to  y = 1,078 edge, x = 1,940.05 to
                                   2,252.85                         2,252.85
back-channel PHY pins (met3)       x = 1,550 edge, y = 1,420.18 to  x = 1,550 edge, y = 1,148.18 to
                                   1,488.18                         1,216.18
PHY pins from the notch corner     rx run from (+390.05, -0.6),     the same offsets
                                   back-channel run from
                                   (-0.6, +70.18)
met5 pins, each net                97 straps, 49 across the whole   87 straps, 39 across the whole
                                   width                            width
lowest VSS / VDD strap centre      16.32 / 29.92 um                 16.32 / 29.92 um
highest VSS / VDD strap centre     2,627.52 / 2,641.12 um           2,355.52 / 2,369.12 um
AHB pins (left edge, met3)         y = 1,439.90 to 2,462.62 um,     y = 1,439.90 to 2,334.78 um,
                                   10.88 um apart                   9.52 um apart
other left-edge pins, AXI pins     as listed under Pins             the same positions
================================== ================================ ================================

With both outlines abutted to the same PHY, the compact block's origin lies 272.0 um
higher on the chip than the L's. Its met5 pins are then the L's lines moved down by
272.0 um in the block's frame, 10 pitches of 27.2 um, so they land on the same chip grid
lines (``make handoff`` checks both against a reference written from the L's abstract
of release 1.3). In MX and R180 the compact's highest VSS strap lies at Y + 2,366.68 um.
The forward and back-channel pins keep their order, layers and offsets from the notch's
inner corner, so one PHY abuts either outline.

Orientations
~~~~~~~~~~~~

The abstract is written in R0 only. The script that writes it (``make handoff``)
replaces the whole-box obstructions by the L polygon and fails if it finds none to
replace. No orientation, R0 included, has been checked by placing the abstract in a
test top.

=========== ================== =============================================
orientation notch at           checked
=========== ================== =============================================
R0          upper right        outline of the abstract, when it is written
MY          upper left         no
MX          lower right        no
R180        lower left         no
=========== ================== =============================================

Because the abstract has no ``SYMMETRY`` statement, a placer that follows LEF
strictly may accept R0 only. Before you place a copy in another orientation, check
the abstract there yourself, along with the supply alignment given under Supply.

Keep-out for the PHY
~~~~~~~~~~~~~~~~~~~~

The block reserves no halo in the notch, and the notch is free on every layer. The
abstract obstructs every layer from nwell to met5 over the whole L, right up to its
edges. The PHY, its supply and any chip wiring in the notch must therefore stay
outside the L and keep each layer's minimum spacing to the two inner edges, apart
from the wires that land on the pins.

============ ====================================================================
inner edge   what the block has at the edge (rt-32)
============ ====================================================================
vertical     the edge x = 1,550 um runs from y = 1,350 to 2,655 um. Back-channel
             pins on met3 at y = 1,420.18 to 1,488.18 reach 1.2 um into the
             block. The met5 supply straps end at x = 1,548.40 (VSS) and
             1,549.16 (VDD).
horizontal   the edge y = 1,350 um runs from x = 1,550 to 3,100 um. Forward pins
             on met2 at x = 1,940.05 to 2,252.85 reach 1.2 um into the block. The
             met4 straps end at y = 1,343.92 (VDD) and 1,346.64 (VSS).
============ ====================================================================

The chip routes the PHY signals to these pins inside the notch, so the PHY must leave
room for that routing beside both edges.

Pins
----

Signal pins are 0.3 x 1.2 um, on met3 along the vertical edges and on met2 along the
horizontal edges. The position is the pin's centre along its edge, and bit 0 of every
bus lies at the first position given.

================================ =========== ===== ======================== ==============================
pins                             edge        layer position (rt-32)         connects to
================================ =========== ===== ======================== ==============================
``test_clk``                     left        met3  y = 989.74               chip test clock, 25 MHz
``scan_mode``, ``scan_en``       left        met3  y = 996.54, 1,003.34     chip test control
``scan_in[7:0]``                 left        met3  y = 1,010.14 to 1,057.74 tester scan inputs
``scan_out[7:0]``                left        met3  y = 1,064.54 to 1,112.14 tester scan outputs
``core_clk``                     left        met3  y = 1,199.86             chip clock generator, 75 or 90 MHz
``core_rst_n``                   left        met3  y = 1,206.66             chip reset control
``gpio_in[7:0]``                 left        met3  y = 1,239.98 to 1,287.58 GPIO inputs (asynchronous)
``ahb_haddr[11:0]``              left        met3  y = 1,439.90 to 1,559.58 AHB-Lite fabric
``ahb_htrans[1:0]``              left        met3  y = 1,570.46 to 1,581.34 AHB-Lite fabric
``ahb_hsel``, ``ahb_hwrite``     left        met3  y = 1,592.22, 1,603.10   AHB-Lite fabric
``ahb_hsize[2:0]``               left        met3  y = 1,613.98 to 1,635.74 AHB-Lite fabric
``ahb_hburst[2:0]``              left        met3  y = 1,646.62 to 1,668.38 AHB-Lite fabric
``ahb_hprot[3:0]``               left        met3  y = 1,679.26 to 1,711.90 AHB-Lite fabric
``ahb_hready``                   left        met3  y = 1,722.78             AHB-Lite fabric
``hclk``                         left        met3  y = 1,733.66             fabric clock, 50 MHz
``hresetn``                      left        met3  y = 1,744.54             fabric reset
``ahb_hwdata[31:0]``             left        met3  y = 1,755.42 to 2,092.70 AHB-Lite fabric
``ahb_hreadyout``, ``ahb_hresp`` left        met3  y = 2,103.58, 2,114.46   AHB-Lite fabric
``ahb_hrdata[31:0]``             left        met3  y = 2,125.34 to 2,462.62 AHB-Lite fabric
``m_axis_tdata[63:0]``           bottom      met2  x = 1,478.21 to 1,594.13 video sink (AXI4-Stream)
``m_axis_tkeep[7:0]``            bottom      met2  x = 1,595.97 to 1,608.85 video sink
``m_axis_tlast``                 bottom      met2  x = 1,610.69             video sink
``m_axis_tuser``                 bottom      met2  x = 1,612.53             video sink
``m_axis_tdest[1:0]``            bottom      met2  x = 1,614.37 to 1,616.21 video sink
``m_axis_tvalid``                bottom      met2  x = 1,618.05             video sink
``m_axis_tready``                bottom      met2  x = 1,619.89             video sink
``phy_rx_data[15:0]``            notch, hor. met2  x = 1,940.05 to 2,078.05 PHY recovered word
``fwd_clk``                      notch, hor. met2  x = 2,087.25             PHY recovered clock, 62.5 MHz
``fwd_rst_n``                    notch, hor. met2  x = 2,096.45             chip reset control
``phy_rx_valid``                 notch, hor. met2  x = 2,105.65             PHY word valid
``phy_rx_data[31:16]``           notch, hor. met2  x = 2,114.85 to 2,252.85 PHY recovered word
``bc_clk``                       notch, ver. met3  y = 1,420.18             PHY back-channel clock, 25 MHz
``bc_rst_n``                     notch, ver. met3  y = 1,426.98             chip reset control
``phy_tx_valid``                 notch, ver. met3  y = 1,433.78             PHY back-channel transmitter
``phy_tx_data[7:0]``             notch, ver. met3  y = 1,440.58 to 1,488.18 PHY back-channel transmitter
================================ =========== ===== ======================== ==============================

The pins along a bus are 6.8 um apart on the left edge (AHB-Lite 10.88 um), 1.84 um
on the bottom edge, 9.2 um along the notch's horizontal edge and 6.8 um along its
vertical edge. The left edge pins sit at x = 0, the bottom ones at y = 0, the forward
PHY pins at y = 1,350 and the back-channel pins at x = 1,550.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its grid has met1 rails, met4
vertical straps and met5 horizontal straps, and the met5 straps are the block's supply
pins. The SRAM supply rings (``vccd1``, ``vssd1`` on met4) join the met5 straps through
a macro grid.

================================ =================================================================
item (rt-32)                     value
================================ =================================================================
met5 pins                        97 straps for each net, 1.6 um wide. VSS centres at
                                 y = 16.32 + 27.2 k um and VDD centres at y = 29.92 + 27.2 k um,
                                 k = 0 to 96.
met5 extent                      the 49 lowest straps of each net run from x = 1.38 to 3,098.56.
                                 The 48 above y = 1,350 run over the upper left leg, from
                                 x = 1.38 to 1,548.40 (VSS) or 1,549.16 (VDD).
met4 straps (inside only)        114 for each net, 1.6 um wide, VSS at x = 14.95 + 27.14 k um
                                 and VDD at x = 28.52 + 27.14 k um, cut around the SRAMs
================================ =================================================================

Your chip's met5 grid must be horizontal straps 1.6 um wide at a pitch of 27.2 um for
each net, with VDD 13.6 um above VSS. Over the block the chip straps may lie only on
the block's own met5 pins, since the abstract obstructs met5 everywhere else over the
L. Place each copy so that its straps fall on chip straps of the same net. With Y the
y coordinate of the block's origin on the chip, the lowest VSS strap lies at
Y + 16.32 um in R0 and MY, and the highest VSS strap lies at Y + 2,638.68 um in MX and
R180. Either must lie on a VSS line of your grid.

Power
~~~~~

The power runs of rt-32 measured the power of the L at the three corners, on the
workload and at idle. Each is ``make power-report GRADE=75`` or
``GRADE=90``, which ``make signoff`` runs on the hand-off views (the final netlist, the
hand-off database and each corner's SPEF) in the functional mode with propagated clocks
and the grade's constraints. The workload is the testbench run ``test=workload,seed=1``
on the final netlist at the grade's core_clk period, over its whole length, 231 us with
reset and configuration in both grades, since the forward link sets its pace. At idle
every reset is released, ``CLOCK_GATE`` is 0x1FF, TREADY is high, no forward word
arrives and every clock runs, for 25 us. The SRAMs have a typical Liberty view only,
which is used at every corner, so the SRAM figures and every total that contains them
are estimates. The SRAM constant is the 8 mW for each SRAM that the sign-off limits
add whatever the activity. The clock network is every cell on a clock path
(root muxes, regional and port gates, trunk and tree buffers, padding loads).

============================ =============== =============== =============== =============== =============== ===============
mW, 75 / 90 MHz              workload ss     workload tt     workload ff     idle ss         idle tt         idle ff
(rt-32)
============================ =============== =============== =============== =============== =============== ===============
SRAM (estimate)              2.90 / 2.90     2.90 / 2.90     2.90 / 2.90     0.14 / 0.14     0.14 / 0.14     0.14 / 0.14
SRAM constant                64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00
clock network                8.54 / 9.37     10.40 / 11.41   11.80 / 12.96   2.63 / 2.77     3.19 / 3.37     3.63 / 3.83
sequential                   8.83 / 9.55     11.61 / 12.56   13.39 / 14.49   2.58 / 2.64     3.19 / 3.26     3.68 / 3.76
combinational                6.84 / 6.91     8.12 / 8.21     8.92 / 9.03     0.14 / 0.14     0.01 / 0.01     0.02 / 0.02
total                        91.11 / 92.73   97.02 / 99.08   101.01 / 103.37 69.50 / 69.70   70.54 / 70.78   71.46 / 71.75
============================ =============== =============== =============== =============== =============== ===============

The same work is done in both grades, since the link sets the traffic. At 90 MHz the
core runs 20% more cycles in the same time. Region 0 (the decoder) is clocked in 85.8%
of them at both periods, but the line buffers' regions 2 to 5 only in 21.4% at 90 MHz
against 25.6% at 75 MHz, because their cycles follow the traffic. At tt the clock
network draws 10% more at 90 MHz and the sequential cells 8% more.

The sign-off command computes its own figure at tt on the same workload, from a
simulation of its own and with the same SRAM constant. The 75 MHz configuration holds
it to 98.0 mW, 30% below release 1.1, and so-50 met it with 97.25 mW. The 90 MHz
configuration sets no power target, and so-51 measured 99.31 mW. Against release 1.2
the workload power at tt is:

========================================== ============= ============= =============
tt, workload, mW                           release 1.2   1.5, 75 MHz   1.5, 90 MHz
========================================== ============= ============= =============
power run (pwr-3 on rt-15, rt-32)
SRAM (estimate)                            2.90          2.90          2.90
SRAM constant                              64.00         64.00         64.00
clock network                              9.96          10.40         11.41
sequential                                 11.61         11.61         12.56
combinational                              7.44          8.12          8.21
total                                      95.91         97.02         99.08
sign-off command (so-10, so-50, so-51)
total (``power_mw``)                       96.63         97.25         99.31
clock network (``clock_power_mw``)         9.86          10.29         11.31
SRAMs with constant (``macro_power_mw``)   66.92         66.91         66.91
========================================== ============= ============= =============

At 75 MHz the workload power at tt is 1.11 mW above release 1.2 (pwr-3 against the power
run of rt-32), most of it in the output port (0.66 mW), whose output register takes
TREADY on its enable alone since release 1.3 and holds the next beat in registers. The
sign-off figures of rt-32 (so-50, so-51) are 0.23 mW above its power runs at both
periods (0.72 mW in 1.2). The difference lies mostly in the combinational cells (8.44
against 8.12 mW at 75 MHz) and has not been traced further.

By unit, at tt, the Liberty power of the cells under each top-level instance (without
the SRAM constant) is as follows. The top level holds the clock trunk and tree cells,
and each line buffer contains its SRAMs and their port gates, so its figures are
estimates. The totals are those of the power runs, and the units are rounded.

======================================= ============ ============ ============ ============
unit, mW, tt (rt-32)                    workload 75  workload 90  idle 75      idle 90
======================================= ============ ============ ============ ============
top level (clock trunk and trees)       12.893       13.937       3.123        3.283
``u_decoder``                           5.573        6.001        0.004        0.004
``u_lb0`` to ``u_lb3`` (estimate)       4.971        4.973        0.143        0.143
``u_counters``                          0.207        0.243        0.089        0.107
``u_fwd_fifo``                          2.550        2.575        1.766        1.777
``u_aligner``                           1.400        1.400        0.474        0.474
``u_demux``                             1.262        1.402        0.001        0.001
``u_cmd_queue``                         1.038        1.182        0.001        0.001
``u_resp_fifo``                         0.883        1.053        0.057        0.062
``u_output``                            1.246        1.247        0.003        0.003
``u_ahb``                               0.454        0.454        0.442        0.442
seven smaller units                     0.544        0.613        0.434        0.488
total                                   33.021       35.079       6.537        6.784
======================================= ============ ============ ============ ============

The smaller units are ``u_framer``, ``u_gate_bank``, ``u_gpio``, ``u_clock_reset``,
``u_slot``, ``u_config`` and ``u_cmd_receiver``. At idle the fwd_clk side is the largest
part after the clock trunk (``u_fwd_fifo`` and ``u_aligner``, 2.24 mW at tt at 75 MHz
and 2.25 mW at 90 MHz), because it has no clock gate and the aligner keeps searching
for a marker.

Power of the compact outline
""""""""""""""""""""""""""""

The power runs of rt-30 in its ``make signoff`` at commit 8ee4978 (``make power-report
OUTLINE=compact GRADE=75`` and ``GRADE=90``) measured the compact layout in the same way:

============================ =============== =============== =============== =============== =============== ===============
mW, 75 / 90 MHz (rt-30)      workload ss     workload tt     workload ff     idle ss         idle tt         idle ff
============================ =============== =============== =============== =============== =============== ===============
SRAM (estimate)              2.90 / 2.90     2.90 / 2.90     2.90 / 2.90     0.14 / 0.14     0.14 / 0.14     0.14 / 0.14
SRAM constant                64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00   64.00 / 64.00
clock network                8.53 / 9.38     10.39 / 11.42   11.78 / 12.96   2.64 / 2.79     3.20 / 3.38     3.63 / 3.84
sequential                   8.85 / 9.57     11.63 / 12.57   13.41 / 14.50   2.58 / 2.64     3.19 / 3.26     3.67 / 3.76
combinational                6.91 / 6.99     8.21 / 8.31     9.00 / 9.11     0.14 / 0.14     0.01 / 0.01     0.02 / 0.02
total                        91.19 / 92.83   97.12 / 99.20   101.08 / 103.47 69.50 / 69.71   70.54 / 70.80   71.47 / 71.76
============================ =============== =============== =============== =============== =============== ===============

Against the L of release 1.5 (the power runs of rt-32), rt-30 drew 0.10 mW more on the
workload at tt at 75 MHz and 0.12 mW more at 90 MHz, most of it in the combinational
logic (about 0.1 mW in both grades). The clock networks of the two outlines differ by
0.02 mW at most. By unit, the top level draws 0.17 mW more at 75 MHz and ``u_decoder``
0.08 mW more, while the four line buffers draw an estimated 0.20 mW less. The sign-off
command read 97.35 mW at 75 MHz (so-52), under the goal of 98.0 mW, and 99.43 mW at
90 MHz (so-53).

======================================= ============ ============ ============ ============
unit, mW, tt (rt-30)                    workload 75  workload 90  idle 75      idle 90
======================================= ============ ============ ============ ============
top level (clock trunk and trees)       13.060       14.124       3.130        3.298
``u_decoder``                           5.654        6.085        0.004        0.004
``u_lb0`` to ``u_lb3`` (estimate)       4.775        4.777        0.143        0.143
``u_counters``                          0.207        0.243        0.089        0.107
``u_fwd_fifo``                          2.559        2.584        1.766        1.777
``u_aligner``                           1.424        1.424        0.474        0.474
``u_demux``                             1.249        1.389        0.001        0.001
``u_cmd_queue``                         1.038        1.182        0.001        0.001
``u_resp_fifo``                         0.883        1.053        0.057        0.062
``u_output``                            1.273        1.274        0.003        0.003
``u_ahb``                               0.454        0.454        0.442        0.442
seven smaller units                     0.544        0.611        0.434        0.487
total                                   33.120       35.201       6.543        6.799
======================================= ============ ============ ============ ============

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, with 8 mW for each SRAM.
The block itself uses 0.040% of the supply at tt on the workload (0.714 mV on VSS and
0.698 mV on VDD) in both grades (so-50 and so-51), an estimate like the power it rests
on. Both worst points lie at SRAMs of the far leg (``u_lb3/u_sram_odd`` on VSS and
``u_lb2/u_sram_odd`` on VDD). The figure is computed with every met5 pin held at the supply over its whole
length, so it covers the drop from the met5 straps down to the cells and nothing above
them. Your grid, from the supply to the block's met5 straps, can use the remaining
2.960%, provided that it drives every strap of both nets along its whole length. A
strap that the chip joins at one end only, or not at all, adds a drop inside the block
that the 0.040% does not include. Release 1.2 gave the same figure (so-10).

Clocks
------

Each clock has a mux at its root that selects ``test_clk`` while ``scan_mode`` is 1.
Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation. In scan shift both
are 1, every domain runs from ``test_clk`` and every clock gate, the SRAM port gates
included, is transparent.

=========== ========= ======================================== ========================================
clock       period    root mux (rt-32)                         tree
=========== ========= ======================================== ========================================
core_clk    13.333 ns ``u_clock_reset/u_core_clk_mux``,        gate bank at the pin with 17 regional
            (75 MHz), ``mux2_8`` at the pin                    gates, pre-placed trunks to 17 regions
            11.111 ns                                          and four SRAM branches, leaf trees below
            (90 MHz)                                           the taps, a ``clkbuf_16`` beside each
                                                               SRAM and a port gate beside each SRAM
                                                               clock pin
fwd_clk     16 ns     ``u_clock_reset/u_fwd_clk_mux``, at the  local tree, no clock gate
                      pin
bc_clk      40 ns     ``u_clock_reset/u_bc_clk_mux``, at the   local tree
                      pin
hclk        20 ns     ``u_clock_reset/u_hclk_mux``, at the pin local tree
test_clk    40 ns     test input of all four muxes, from its   the four trees above
                      input buffer
=========== ========= ======================================== ========================================

fwd_clk, bc_clk and hclk are asynchronous to core_clk and to each other, and the block
times every crossing inside itself, in each grade with a bound of one core_clk period.
You only need to balance each clock against the chip logic that exchanges data with
the block on it. The core_clk period must never be shorter than that of the grade whose
views you use. A copy timed with the 90 MHz views can also run at 75 MHz, since the
75 MHz grade is timed on the same layout.

The ``test_clk`` input buffer drives the core_clk mux directly and each of the other
three muxes through two ``clkbuf_16`` stages (``clock_test_fwd_0`` and
``clock_test_fwd_1`` for fwd_clk, and likewise for bc_clk and hclk). These branches
are built by ``flow/clock_trunk.tcl`` and carry no repair buffers.

Clock gates
~~~~~~~~~~~

The core_clk tree is gated as in release 1.2. The gate bank at the core_clk pin holds
17 regional gates, and each SRAM port clock has a gate of its own. Every gate is a
``sky130_fd_sc_hd__sdlclkp_4``.

=========================================== ================================== ========================================
gates                                       clock                              driven from
=========================================== ================================== ========================================
``u_gate_bank/u_gate0`` to ``u_gate8``      regions 0 to 8, as in release 1.1  the root mux
``u_gate_bank/u_gate9`` to ``u_gate16``     regions 9 to 16, the banks 0 to 7  ``clock_banks``, a ``clkbuf_16`` in the
                                            of the codeword delay buffer       gate bank
``u_lb<c>/u_sram_<even|odd>/u_write_gate``  ``clk0`` of the SRAM, enabled by   ``clock_sram_<region>_<n>``, one
                                            its write select                   ``clkbuf_16`` between the SRAM's two
                                                                               clock pins on the SRAM branch of line
                                                                               buffer c (region c + 2)
``u_lb<c>/u_sram_<even|odd>/u_read_gate``   ``clk1`` of the SRAM, enabled by   the same buffer
                                            its read select
=========================================== ================================== ========================================

The bank gates take a buffer of their own because with all 17 gates on the root mux
every gate was clocked 0.1 ns later at ss. They have no ``CLOCK_GATE`` bit of their own
and follow region 0's bit. A port gate lies behind its line buffer's regional gate,
stands beside its macro's clock pin and drives only that pin, and it opens only in the
cycles in which its port is selected. What you see at the ports does not depend on the
gating, but the supply current follows the traffic closely (see Power).

The 17 flops that register the gate enables stand in the bank beside their gates. In
release 1.3 they are clocked through two delay cells (``clock_enable_delay_0`` and
``clock_enable_delay_1``, ``clkdlybuf4s50_2``) and the buffer ``clock_enable``, so that
they are clocked shortly before the leaves whose registers feed their terms. At the
root they lost about 2.7 ns of each path, which the 90 MHz period cannot spare. The
tree step of rt-32 brought them to 2.866 ns at ss against a target of 3.103 ns, as
estimated from the placement.

Insertion delay
~~~~~~~~~~~~~~~

The figures are clock arrivals from the clock pin, midway between the early and the
late path, so the 5% derates cancel. The mean is taken over the clock pins of the
clock's registers, SRAMs aside, and the port budgets of AXI4-Stream, AHB-Lite and
scan count from it (see Port timing).

The clock trees are part of the layout, so every figure of this section holds for both
grades.

====================================== ============= ============= ============= =========
figure (rt-32, so-50), ns              ss            tt            ff            limit
====================================== ============= ============= ============= =========
core_clk insertion, latest clock pin   3.439         1.933         1.295         3.5
core_clk skew over both legs           0.463         0.263         0.183         0.6
core_clk at gates 0 to 8               0.479         0.272         0.188         1.2
core_clk at bank gates 9 to 16         0.815         0.456         0.310         1.2
core flops behind a regional gate      98.61%        98.61%        98.61%        90% min
core_clk mean arrival                  3.318         1.845         1.231
fwd_clk insertion / skew               2.178 / 0.073 1.228 / 0.045 0.821 / 0.033 3.0 / 0.5
fwd_clk mean arrival                   2.147         1.209         0.806
bc_clk insertion / skew                1.690 / 0.075 0.946 / 0.049 0.633 / 0.035
bc_clk mean arrival                    1.656         0.923         0.616
hclk insertion / skew                  1.631 / 0.091 0.905 / 0.057 0.611 / 0.041
hclk mean arrival                      1.588         0.877         0.590
test_clk insertion / skew (shift)      3.714 / 1.286 2.089 / 0.741 1.400 / 0.491
test_clk mean arrival (shift)          3.556         1.983         1.324
====================================== ============= ============= ============= =========

The insertion, skew, gate and share figures come from ``scripts/clock_report.tcl``. At
ss they are those of the hand-off clock report of rt-32, and at tt and ff and in the
shift mode those of the same report that ``make signoff`` ran on rt-32. The gate rows
give the latest gate of each group. The mean arrivals come from the sign-off clock check
of so-50 (so-51 gives the same). Every target is met. At ss core_clk reaches its latest
clock pin, ``u_lb2/queue_words_q[38]$_DFFE_PN0P_/CLK`` in region 4, 3.439 ns after the
block pin, 0.061 ns inside the 3.5 ns limit. The earliest is
``u_output/skid_data_q[1][15]$_DFFE_PP_/CLK`` in region 6. The worst clock transition at
ss is 0.650 ns, at the input of the tree buffer ``clkbuf_4_1_0_clock_tap_13`` in region
13, against the 0.75 ns limit. Of the 7,694 core flops, 7,587 are behind a regional
gate. The others are the synchronizers and the counters' event sums, which are
registered on the free root, and the 17 enable flops behind their delay cells.

In the functional mode the port registers of each clock lie close to its mean. At ss the
largest distance is 0.341 ns for core_clk (at
``u_output/m_axis_tdata[28]$_DFFE_PN0P_/CLK``), 0.018 ns for fwd_clk, 0.012 ns for bc_clk
and 0.048 ns for hclk, against 0.5, 0.5, 1.2
and 0.6 ns allowed.

The test_clk skew spans all four trees. It is smaller than in release 1.2 (2.631 ns
at ss in rt-15), because the enable flops of the gate bank, which were the earliest
sinks at the root, are now clocked through their delay cells. The scan chains cross
between the trees only through lockup latches, and shift timing was met at every
corner in so-50 and so-51. At the 130 port registers of the shift mode test_clk
arrives at most 1.128 ns away from the mean at ss (``port_skew_ns`` of so-50),
against the 1.2 ns allowed (0.635 ns at tt and 0.416 ns at ff). The hclk port
registers see it earliest, for example ``u_ahb/hrdata[18]$_DFF_PN0_/CLK`` at 2.428 ns
against a mean of 3.556 ns. The shift budgets count from the mean, so at those
registers they are off by up to that amount.

Core clock trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunks are built by ``flow/clock_trunk.tcl`` and matched by delay at ss.
The trunk latency runs from the core_clk pin to the tap, where the leaf tree of the
region starts. The register arrivals run from the pin to the clock pins of the
region's registers or SRAMs, leaf tree included. To balance a chip path into or out of
a region, add the region's register arrival to the arrival of core_clk at the block
pin.

============== ==================================== ======== ======== ======== ============== ============== ==============
region (rt-32) contents                             trunk ss trunk tt trunk ff registers ss   registers tt   registers ff
============== ==================================== ======== ======== ======== ============== ============== ==============
0              forward FIFO read side, RS decoder   1.909    1.048    0.698    3.227 to 3.394 1.797 to 1.896 1.201 to 1.264
1              packet demux                         2.204    1.213    0.813    3.180 to 3.398 1.764 to 1.895 1.189 to 1.281
2              line buffer 0 logic                  2.105    1.162    0.777    3.211 to 3.406 1.791 to 1.903 1.203 to 1.274
3              line buffer 1 logic                  2.649    1.463    0.980    3.334 to 3.389 1.852 to 1.890 1.244 to 1.272
4              line buffer 2 logic                  1.933    1.075    0.721    3.088 to 3.439 1.727 to 1.933 1.148 to 1.281
5              line buffer 3 logic                  2.504    1.392    0.929    3.290 to 3.395 1.838 to 1.906 1.228 to 1.276
6              output port                          1.735    0.959    0.642    2.977 to 3.284 1.670 to 1.842 1.112 to 1.223
7              command queue, slot control          1.622    0.887    0.593    3.254 to 3.358 1.810 to 1.875 1.206 to 1.252
8              counters                             1.969    1.083    0.725    3.312 to 3.377 1.844 to 1.884 1.233 to 1.261
9              delay buffer bank 0                  1.952    1.080    0.727    3.335 to 3.434 1.845 to 1.907 1.228 to 1.273
10             delay buffer bank 1                  2.144    1.179    0.791    3.323 to 3.393 1.840 to 1.885 1.227 to 1.259
11             delay buffer bank 2                  1.890    1.042    0.698    3.315 to 3.385 1.830 to 1.872 1.214 to 1.245
12             delay buffer bank 3                  1.909    1.052    0.704    3.339 to 3.412 1.840 to 1.888 1.222 to 1.256
13             delay buffer bank 4                  1.867    1.025    0.685    3.320 to 3.390 1.830 to 1.872 1.212 to 1.240
14             delay buffer bank 5                  1.835    1.008    0.673    3.270 to 3.330 1.801 to 1.838 1.193 to 1.219
15             delay buffer bank 6                  1.972    1.093    0.736    3.251 to 3.328 1.805 to 1.853 1.201 to 1.233
16             delay buffer bank 7 (4 entries)      2.208    1.216    0.818    3.278 to 3.365 1.809 to 1.863 1.204 to 1.242
2, SRAMs       line buffer 0 SRAMs                  2.316    1.294    0.868    3.250 to 3.282 1.790 to 1.813 1.183 to 1.196
3, SRAMs       line buffer 1 SRAMs                  2.315    1.288    0.864    3.227 to 3.283 1.772 to 1.812 1.170 to 1.196
4, SRAMs       line buffer 2 SRAMs                  2.202    1.244    0.838    3.220 to 3.317 1.767 to 1.817 1.162 to 1.192
5, SRAMs       line buffer 3 SRAMs                  2.152    1.217    0.820    3.134 to 3.149 1.724 to 1.731 1.132 to 1.138
ungated        synchronizers, counters' event sums  2.199    1.236    0.834    3.189 to 3.393 1.796 to 1.919 1.211 to 1.295
============== ==================================== ======== ======== ======== ============== ============== ==============

All figures are in ns. The 17 regional gates sit in a bank at the core_clk pin and are
clocked from the root, the bank gates through ``clock_banks`` (gate arrival in the table
above). The flops that register their enables sit beside them and are clocked through
the delay cells described under Clock gates. When the trunks are trimmed, each region
counts its leaf delay longer or shorter by an allowance measured on the routed layout of
rt-29 (``flow/trunk_l.tcl``): region 6 by 0.18 ns longer, the banks, regions 9 to 16, by
0.04 to 0.11 ns longer, regions 0, 1, 3, 4, 7 and 8 by 0.03 ns at most and the ungated
sinks by 0.05 ns shorter. Regions 2 and 5 measured 0.00 ns and keep none, as do the SRAM
branches. The banks are no longer built to arrive early. At the end of global route, a
region whose tap arrives later against the placement estimate than the median region's
by more than 0.04 ns gives up trunk padding. In rt-32, which keeps the global route of
rt-31, region 15's tap was 0.089 ns late, and 5 of its 6 padding cells were taken off.

An allowance measured on one layout can still be off by about 0.1 ns on the next, which
is as much as the margin under the 3.5 ns limit. The L's ``make route`` therefore trims
the trunks once more between detailed routing and the fill cells
(``flow/route_trunk_trim.sh``). It extracts the routed wires, reads each region's latest
register at ss and takes padding cells off every region that is more than 0.06 ns later
than the median region, one cell for each 0.071 ns, rounded up. A padding cell only
loads its trunk net, so no router runs. The wire branches that served only the removed
cells are cut from the routed wire, and every other shape of the net stays as it was.
In rt-32 the step found region 9 late by 0.121 ns against the median region and took 2
of its 4 padding cells (``clock_padding_9_3`` and ``clock_padding_9_2``, ``clkinv_8``)
off ``clock_trunk_9_0_out``. Its own figures lie about 0.17 ns above those of the table,
which read the hand-off SPEF, so only the differences between regions are used.

At ss the banks reach their latest registers at 3.328 to 3.434 ns, and region 9, the
first bank, is the latest of them. The latest register of the block is
``u_lb2/queue_words_q[38]`` in region 4, at 3.439 ns. Region 6, the output port,
reaches its latest register at 3.284 ns. The figures come from
``scripts/clock_report.tcl`` with the SPEF that ``make handoff`` extracts for each
corner. The ss columns are those of ``build/handoff/trunk_latency_ss_100C_1v60.txt``,
which ``make handoff`` writes, and the tt and ff columns those of the same report that
``make signoff`` ran, both on rt-32. The SRAM rows give the SRAMs' ``clk0`` and ``clk1``
pins (four in each region), each behind its port gate. The latest of them arrives at
3.317 ns at ss, in region 4. The trunk latencies do not depend on the grade.

Port timing
-----------

The port budgets in ns are the same in both grades, and only the bounds of one
core_clk period inside the block change with the grade. Every input was timed with a
``sky130_fd_sc_hd__buf_4`` driving it and every output with a 10 fF load, under a
0.75 ns limit on transitions. In so-50 and so-51 no pin is over that limit, and the
worst is 0.611 ns at ss (an SRAM address pin). The PHY budgets count from the clock at
the block's clock pin. The AXI4-Stream, AHB-Lite and scan budgets count from the mean
clock arrival at the block's registers (see Insertion delay), so they hold at the chip
when your logic on the other side is clocked at the block's pin arrival plus that mean.
For the outputs, a later clock at your registers adds to your setup margin and takes
the same from your hold margin, and for the inputs it does the reverse.

.. list-table::
   :header-rows: 1
   :widths: 30 8 40 22

   * - ports
     - mode
     - budget
     - measured against
   * - ``phy_rx_data``, ``phy_rx_valid``
     - func
     - valid from 1.0 ns (min) to 5.6 ns (max) after the clock
     - fwd_clk at the ``fwd_clk`` pin
   * - ``phy_tx_data``, ``phy_tx_valid``
     - func
     - 16 ns output delay, 1.5 ns hold
     - bc_clk at the ``bc_clk`` pin
   * - ``m_axis_*`` outputs
     - func
     - 6.0 ns output delay, 0 ns hold
     - mean core_clk arrival
   * - ``m_axis_tready``
     - func
     - 6.0 ns input delay, 0 ns min
     - mean core_clk arrival
   * - ``ahb_*`` inputs, ``hresetn``
     - func
     - 10 ns input delay, 0 ns min
     - mean hclk arrival
   * - ``ahb_*`` outputs
     - func
     - 10 ns output delay, 0 ns hold
     - mean hclk arrival
   * - ``scan_in``, ``scan_out``
     - func
     - 2 ns, nominal, since they carry nothing in this mode
     - mean core_clk arrival
   * - ``gpio_in``, ``core_rst_n``, ``fwd_rst_n``, ``bc_rst_n``
     - func
     - none (asynchronous). Each path inside is bounded to one core_clk period of the
       grade with no hold check.
     - none
   * - ``scan_mode``, ``scan_en``
     - func
     - held at 0
     - none
   * - ``ahb_*``, ``gpio_in``, ``phy_rx_*``, ``m_axis_tready``, ``scan_in``
     - shift
     - 10 ns input delay, 0 ns min
     - mean test_clk arrival
   * - every output
     - shift
     - 10 ns output delay, 0 ns hold
     - mean test_clk arrival
   * - ``core_rst_n``, ``fwd_rst_n``, ``bc_rst_n``, ``hresetn``
     - shift
     - held inactive. Each path inside is bounded to one core_clk period of the grade
       with no hold check.
     - none
   * - ``scan_mode``, ``scan_en``
     - shift
     - held at 1
     - none

Because the PHY budgets hold at the block pins, any difference between the chip's
route of a PHY clock and that of its data comes out of the PHY's own window. Route
``fwd_clk`` with ``phy_rx_*`` and ``bc_clk`` with ``phy_tx_*`` as matched groups.

The hand-off SDC places the mean-arrival budgets on a reference register, the one
nearest the mean at ss. In rt-32 these are
``u_cmd_queue/entry_q[24][55]$_DFFE_PP_/CLK`` for core_clk,
``u_ahb/push_entry[49]$_DFFE_PP_/CLK`` for hclk and
``u_fwd_fifo/storage_q[12][7]$_DFFE_PP_/CLK`` for test_clk, the same in both grades.
They follow the layout, so take them from the SDC of the views you use.

In so-50 and so-51 every budget above was met at the three corners in both modes. The
worst slack of each check is:

========================================== ============================ ============================
figure, ns                                 75 MHz (so-50)               90 MHz (so-51)
========================================== ============================ ============================
setup, func, ss / tt / ff                  +1.367 / +3.475 / +4.340     +0.322 / +2.420 / +3.252
hold, func, ss / tt / ff                   +0.038 / +0.160 / +0.095     +0.038 / +0.160 / +0.095
setup, shift, ss / tt / ff                 +7.994 / +10.430 / +11.438   +5.772 / +8.208 / +9.216
hold, shift, ss / tt / ff                  +0.516 / +0.199 / +0.095     +0.516 / +0.199 / +0.095
slot marker to first back-channel word,    250.2 (bench 235.9)          242.1 (bench 227.8)
pin to pin, with routed delays (at most
360 ns), rt-32
========================================== ============================ ============================

The setup figures include the recovery checks. In the shift mode the worst of them is
the recovery of ``core_rst_n``, which the shift mode holds inactive and bounds to one
core_clk period of the grade. At 90 MHz the worst functional setup path at ss is an
SRAM read, from ``u_lb0/u_sram_odd`` into ``u_output/m_axis_tdata[59]`` (+0.322 ns, on
the typical-only SRAM view). Of the next nine, eight are inputs, ``m_axis_tready`` into
the output port's count and entry registers (+0.356 ns at worst, into
``u_output/entries_left_q[4]``), and one is another SRAM read into the output port
(+0.400 ns). TREADY now only enables the output register, and in release 1.2
the same input failed by 1.451 ns when timed at 11.111 ns. Give ``m_axis_tready`` no
more than its 6.0 ns budget at 90 MHz. At 75 MHz the ten worst functional setup paths at
ss are SRAM reads into the output port (+1.367 ns at worst, on the typical-only SRAM
view). ``hresetn`` no longer crosses into core_clk from its pin, so it has left the list
of worst paths. The worst hold slack of the block is at ss, at a PHY input
(``phy_rx_data[13]``, +0.038 ns). The worst at ff, +0.095 ns, is a path inside the block
into a scan data input (``u_decoder/u_delay_buffer/g_entry[58].stored_word[11]`` into
the SCD pin of ``u_decoder/u_delay_buffer/g_entry[17].stored_word[8]``). The shift
budgets count from the mean test_clk arrival, which the port registers miss by up to
1.128 ns at ss (see Insertion delay).

Resets
------

=============== ========= ========================== ================================== ========
reset           domain    assertion                  release                            minimum
=============== ========= ========================== ================================== ========
``core_rst_n``  core_clk  asynchronous               2-stage reset synchronizer         1.0 us
``fwd_rst_n``   fwd_clk   asynchronous               2-stage reset synchronizer         1.0 us
``bc_rst_n``    bc_clk    asynchronous               2-stage reset synchronizer         1.0 us
``hresetn``     hclk      synchronous to hclk        on an hclk edge, taken directly     1.0 us
                                                     by the AHB-Lite slave
=============== ========= ========================== ================================== ========

Assert all four together at power-up. No release order is required, and each reset
can also be asserted alone later. The interface specification gives the outcome of
each reset alone. The minimum length is the same in both grades. It covers the longest
sequence that a reset must clear (a reset copy into bc_clk followed by a handshake
between core and bc, 280 ns at 75 MHz and 273 ns at 90 MHz) with a margin of more than
3. core_clk may stop while ``core_rst_n`` is asserted. The other clocks must run at their
rated frequencies while any reset is asserted, since the far side of each crossing is
cleared on its own clock. ``hresetn`` must meet the 10 ns
AHB input budget, because the slave takes it without a synchronizer.

The core copy of ``hresetn`` starts at an hclk register (``u_clock_reset.hresetn_hclk_q``)
and then passes a 2-stage synchronizer on core_clk, so it is released one hclk cycle
(20 ns) later than in release 1.2. Release 1.2 took the pin straight into the
synchronizer, which leaves too little of a core_clk period at 90 MHz after the 10 ns
input budget. Counted from the fall of ``hresetn``, and from the hclk edge on which the
fabric releases it, the core side follows within:

======= ========= =======
grade   assertion release
======= ========= =======
75 MHz  40 ns     60 ns
90 MHz  33.3 ns   53.3 ns
======= ========= =======

Until then, a write that needs the core (CONFIG, CLOCK_GATE, CMD_HIGH or SNAPSHOT)
waits in its data phase and then ends as usual, and an I2C read response that arrives
from the link is not kept, and counts in ``responses_dropped`` only if it found the FIFO
full (``doc/interface.rst``, Resets). The AHB-Lite slave itself
serves the first address phase after ``hresetn`` rises, as in release 1.2.

While ``scan_mode`` is 1 the reset synchronizers are bypassed, so the resets act
directly on the registers. Hold them inactive through a shift.

Scan
----

Eight chains were stitched by location after placement. A chain passes from one clock
domain into another only through a lockup latch, and no chain ends on the first stage of
a synchronizer. The latches are inserted as ``sky130_fd_sc_hd__dlxtn_1`` and may be
resized by repair. In rt-32, as in rt-31 and rt-29, ``scan_lockup_0_0`` is a
``dlxtn_1``, ``scan_lockup_0_1`` a ``dlxtn_2`` and ``scan_lockup_0_2`` a ``dlxtn_4``.
``scan_out`` is held at 0 while ``scan_mode`` is 0. The chains and their shift timing
are the same in both grades, since the shift mode does not depend on the core_clk
period.

========= =============== ================ ========== ============================= ====================================
chain     in              out              length     domains, in chain order       lockup latches (rt-32)
========= =============== ================ ========== ============================= ====================================
0         ``scan_in[0]``  ``scan_out[0]``  1,089      hclk, bc_clk, fwd_clk,        ``scan_lockup_0_0`` (hclk to bc),
                                                      core_clk                      ``scan_lockup_0_1`` (bc to fwd),
                                                                                    ``scan_lockup_0_2`` (fwd to core)
1 to 6    ``scan_in[n]``  ``scan_out[n]``  1,089 or   core_clk                      none
                                           1,090
7         ``scan_in[7]``  ``scan_out[7]``  1,089      core_clk                      none
========= =============== ================ ========== ============================= ====================================

The chains hold 8,714 scan cells in rt-32 (chains 1 and 5 have 1,090), five fewer than
in release 1.4.1, since the RTL of release 1.5 changed registers. The hclk register that
starts the core copy of ``hresetn`` (``u_clock_reset/hresetn_hclk_q``) is one of them.
Shift runs at 25 MHz on ``test_clk`` with ``scan_mode`` and ``scan_en`` at 1. The block
is timed in the modes func and shift only, so scan capture (``scan_mode`` 1, ``scan_en``
0) has no timing of its own. The flow writes the chain order to ``scan_chains.json``
beside the routed database, which ``make handoff`` does not copy. Take it from there for
pattern generation, since the order follows the placement and changes with every layout
(rt-32 keeps the order of rt-31, rt-29 and rt-27, since its placement is the same). In
rt-32 the scan shift simulation of ``make signoff`` passed through all eight chains of
the final netlist.

Views
-----

``make handoff`` reads the routed database and writes the views to ``build/handoff/``,
listed with their checksums in ``SHA256SUMS``. It runs one OpenROAD session for the
database, one for each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), and one for
each corner and each mode of each grade. It never builds the layout, which ``make
route`` does.

Each outline has its own layout and views, built in its own folder: ``make handoff``
writes the L's to ``build/handoff/`` and ``make handoff OUTLINE=compact`` the compact
outline's to ``build/compact/handoff/``, under the same file names. Do not mix views of
the two folders in one copy: the GDS, abstract, netlists, parasitics, timing models and
trunk latency of one outline do not fit the other.

======================= ======================================= =======================================
outline and grade       views                                   sign-off configuration
======================= ======================================= =======================================
L, 75 MHz               ``build/handoff/``, 75 MHz files        ``signoff/valemount_des.toml``
L, 90 MHz               ``build/handoff/``, ``_90`` files       ``signoff/valemount_des_90.toml``
compact, 75 MHz         ``build/compact/handoff/``, 75 MHz      ``signoff/valemount_des_compact.toml``
                        files
compact, 90 MHz         ``build/compact/handoff/``, ``_90``     ``signoff/valemount_des_compact_90.toml``
                        files
======================= ======================================= =======================================

Within one outline the views of the layout serve both grades. Each grade has its own
timing models and constraints, and the 75 MHz files keep the names of release 1.2. Take
every view of a copy from one row of the grade columns:

======================= ============================================ ============================================
view                    75 MHz                                       90 MHz
======================= ============================================ ============================================
layout                  ``valemount_des.gds``                        the same file
abstract                ``valemount_des.lef``                        the same file
netlist                 ``valemount_des.v``, ``valemount_des.pg.v``  the same files
parasitics              ``valemount_des_CORNER.spef``                the same files
trunk latency           ``trunk_latency_ss_100C_1v60.txt``,          the same files
                        ``clock_report_ss_100C_1v60.txt``
timing model            ``valemount_des_CORNER.lib``                 ``valemount_des_90_CORNER.lib``
constraints             ``valemount_des_func.sdc``,                  ``valemount_des_90_func.sdc``,
                        ``valemount_des_shift.sdc``                  ``valemount_des_90_shift.sdc``
sign-off configuration  ``signoff/valemount_des.toml``               ``signoff/valemount_des_90.toml``
======================= ============================================ ============================================

CORNER is ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95. The constraints of the two grades
differ only in the core_clk period, its setup uncertainty and the bounds of one core_clk
period (the crossings and, in the shift mode, the held reset inputs). In rt-32 the
timing models of the two grades differ only in the name of the library, at every
corner, because a model's arcs are measured from its clock pins and do not depend on
the period. A difference of rounding can remain on another layout. In rt-29 the ff
models differed by 0.01 ps, in the ``cell_fall`` of core_clk's ``max_clock_tree_path``.

======================= ======================================= ========================================= =========================================
view                    file                                    built from                                checked against
======================= ======================================= ========================================= =========================================
layout                  ``valemount_des.gds``                   the flow's final GDS with the SRAM GDS    sign-off DRC and LVS (so-50, so-51:
                                                                merged in                                 clean)
abstract                ``valemount_des.lef``                   ``write_abstract_lef`` on a copy of the   checked by ``make handoff``
                                                                routed database, with the L polygon in
                                                                place of each whole-box obstruction
netlist                 ``valemount_des.v``,                    ``write_verilog``, without the cells that sign-off runs the testbench on the
                        ``valemount_des.pg.v``                  have only supply pins, and with supply    routed netlist at each grade's period
                                                                pins                                      (so-50, so-51: pass)
parasitics              ``valemount_des_CORNER.spef``           ``extract_parasitics`` with the corner's  every loaded net annotated, else
                                                                RC rules (max, nom, min) and the kit's    ``make handoff`` fails. Also checked by
                                                                via resistances                           ``make handoff``.
timing model            ``valemount_des_CORNER.lib``,           ``write_timing_model`` in the functional  checked by ``make handoff``
                        ``valemount_des_90_CORNER.lib``         mode with the grade's constraints, one
                                                                corner loaded, port drivers removed
constraints             ``valemount_des_func.sdc``,             ``write_sdc`` after the mode's SDC of the checked by ``make handoff``
                        ``valemount_des_shift.sdc`` and the     grade from ``constraints/``, with
                        ``_90`` pair                            propagated clocks and the ss parasitics
trunk latency           ``trunk_latency_ss_100C_1v60.txt``,     ``scripts/clock_report.tcl`` on the ss    ``make handoff`` fails if a region has no
                        ``clock_report_ss_100C_1v60.txt``       parasitics                                figure
======================= ======================================= ========================================= =========================================

Before the views are listed in ``SHA256SUMS``, ``make handoff`` checks each against
the routed database and stops on a failure. Each check was seen to fail on a doctored
copy of its view. The results below are those of ``make handoff`` on the views of rt-32.

============= ====================================================== =====================================
view          compared with                                          result on rt-32
============= ====================================================== =====================================
abstract      read back: its outline against the die polygon, the    pass. Outline on 8 layers, 0 of 458
              notch free on every layer, every pin's name, edge,     shapes in the notch, 250 of 250 pins
              layer and position against the database's pin          agree.
parasitics    sign-off's own extraction: rules file, via             pass. Same rules, 0.000% apart in
              resistances, commands and each corner's total          total capacitance (508.3, 466.3 and
              capacitance                                            416.5 pF).
timing model  flat timing of the routed database with the same       pass at ss, tt and ff for both
              SPEF and the grade's constraints: setup and hold at    grades, within 0.010 ns (outputs
              the inputs (derated), output delays and the clock      within 3.3 ps at ss). The model
              tree                                                   follows none of the figures that port
                                                                     drivers move.
constraints   each mode's SDC of each grade read back onto           pass. No warning in any of the four.
              ``valemount_des.v`` with the cell Liberty and the
              SRAM view
============= ====================================================== =====================================

The timing model check also times the block with ``sky130_fd_sc_hd__buf_4`` port
drivers and fails if the model, which has no drivers, follows a figure that the
drivers move by more than 0.010 ns. A figure counts as followed when the model lies
nearer the driven value. In rt-32 the drivers moved 357 (ss), 312 (tt) and 223 (ff) of
659 figures in each grade, and the model followed none of them.

In rt-32 ``make handoff`` ran every check through for both grades, compared the abstract
with the reference of the L's met5 lines and PHY pins, copied the GDS and wrote
``SHA256SUMS``, and it ended with ``handoff: PASS``.

The timing model needs care at the top:

* Port drivers and loads are left out, so the arcs carry neither. Give the top its
  own driving cells and wire loads.
* Setup and hold carry the block's own derates (5%, and 10% on paths through an
  SRAM), because ``write_timing_model`` leaves derates out and ``make handoff`` writes
  them back into setup and hold (by up to 0.318 ns at ss in rt-32). The delay arcs
  carry none, so derate the instance like a cell at the top.
* Setup and hold are single values, taken at 0 ns input transition.
* An output pin's capacitance in the model is the block's own wire, which the arcs
  already count.
* Time the top with propagated clocks. With ideal clocks, OpenSTA subtracts the
  model's internal clock latency from the arcs.

The SPEF files name ``|`` as their divider, because the flat layout keeps ``/`` inside
its instance names. Read them with that divider, or a name such as
``u_lb0/u_sram_even/u_macro`` is taken for a path through the hierarchy.

Caveats
-------

* The SRAMs have a typical Liberty view only, and the same view is used at every
  corner. They are derated by 10% instead of 5%, and every path through an SRAM in
  each timing model, as well as the power and IR drop figures, is an estimate. The SRAM
  power at ss and ff is therefore the tt figure.
* The delay arcs of the timing models carry no derate. Only setup and hold have the
  block's derates put back (see Views).
* The timing models cover the functional mode only. For scan shift at the chip level,
  use the netlist with the SPEF and the shift constraints of the grade.
* Power is measured at ss, tt and ff by the power runs of rt-32 (L) and rt-30 (compact),
  and at tt only by the sign-off command. 64 mW of every total is the 8 mW for each SRAM
  that the sign-off limits add whatever the activity. Both take their activity from
  simulations without cell delays, so glitch power is left out. Only the 75 MHz grade
  has a power target.
* The fwd_clk side (the aligner and the write side of the forward FIFO) has no clock
  gate. It runs whenever fwd_clk runs, in both grades, and draws 2.24 mW at tt at idle
  (the power run of rt-32 at 75 MHz).
* The IR drop is computed with every met5 strap fed along its whole length, since no
  bump positions are known (see Supply).
* The placer keeps the decoder, the forward FIFO and the aligner in the upper left leg,
  not in the decoder band under the PHY receive pins that the plan gives them. With
  this placement every timing target holds in rt-32 in both grades (so-50, so-51), and
  so does every clock target at ss, tt and ff.
* No orientation of the abstract has been checked by placing it in a test top.
* The compact outline's margins are thin. In rt-30 setup at 90 MHz is +0.064 ns at ss
  (so-53, an SRAM read from ``u_lb2/u_sram_odd`` into ``u_output/m_axis_tdata[47]``, on
  the typical-only SRAM view), and core_clk reaches its latest register 3.495 ns after
  the block pin at ss, against the 3.5 ns limit. Runs so-52 and so-53 ended ``SIGNOFF
  PASS``.
* The compact outline's trunk allowances were measured on the routed layout of rt-28
  (``flow/trunk_compact.tcl``), and regions 2, 4, 6 and the ungated sinks keep none, as
  do the SRAM branches. In rt-30 the SRAMs are therefore clocked 0.03 to 0.20 ns before
  the registers of their regions at ss.
* The views come from the routed database of the flow. The closure ECOs eco-1 and
  eco-2 are not part of the hand-off (``runs/eco-1.rst``, ``runs/eco-2.rst``).
