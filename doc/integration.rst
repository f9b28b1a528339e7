Valemount-DES integration guide
===============================

Valemount-DES (``valemount_des``) is the camera-link deserializer of the camera test
chip, hardened flat on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The chip carries two copies, and each is placed beside its own SerDes PHY. The
PHY fills the notch of the block's L-shaped outline and meets the block on the notch's
two inner edges. The fabric, the core clock and the test signals enter on the left
edge, and the video stream leaves on the bottom edge.

This guide gives what you need to place, supply, clock, time and test a copy of release
1.2. The ports and registers are specified in ``doc/interface.rst`` and the design in
``doc/plan.rst``. Release 1.2 gates the core clock more finely to save power (see Clocks
and Supply). The outline, the pins, the ports and the registers are those of release 1.1.
The block is signed off. Every figure below comes from the routed run rt-15, from its
sign-off run so-10 or from its power run pwr-3, as each table says. Run rt-15 is ``make
signoff SIGNOFF_RECORD=1`` on a clean checkout of commit 99a9725. It took synthesis,
floorplan and placement from rt-14, a clean checkout of e153204 whose inputs to those
stages are the same, and ran the flow from the clock tree step on (``runs/rt-15.rst``).
Run so-10 ended ``SIGNOFF PASS`` with 29 checks passed, and all 15 steps of ``make
signoff`` passed, among them the hand-off views and their checks, the power run, the
clock reports, the floorplan check and the scan shift and X simulations. Figures of
release 1.1 (rt-7, so-7 and pwr-1) are given for comparison only.
Coordinates are in um in the block's own frame, in R0 with the origin at the lower
left corner of the bounding box.

Outline
-------

================================== ===================================================
item                               value (rt-15)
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
inner edge   what the block has at the edge (rt-15)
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
pins                             edge        layer position (rt-15)         connects to
================================ =========== ===== ======================== ==============================
``test_clk``                     left        met3  y = 989.74               chip test clock, 25 MHz
``scan_mode``, ``scan_en``       left        met3  y = 996.54, 1,003.34     chip test control
``scan_in[7:0]``                 left        met3  y = 1,010.14 to 1,057.74 tester scan inputs
``scan_out[7:0]``                left        met3  y = 1,064.54 to 1,112.14 tester scan outputs
``core_clk``                     left        met3  y = 1,199.86             chip clock generator, 75 MHz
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
item (rt-15)                     value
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

Run pwr-3 measured the power of rt-15 at the three corners, on the workload and at idle.
It is ``make power-report``, which ``make signoff`` runs on the hand-off views (the
final netlist, the hand-off database and each corner's SPEF) in the functional mode
with propagated clocks. The workload is the testbench run ``test=workload,seed=1`` on
the final netlist over its whole length, 231 us with reset and configuration. At idle
every reset is released, ``CLOCK_GATE`` is 0x1FF, TREADY is high, no forward word
arrives and every clock runs, for 25 us. The SRAMs have a typical Liberty view only,
which is used at every corner, so the SRAM figures and every total that contains them
are estimates. The SRAM constant is the 8 mW for each SRAM that the sign-off limits
add whatever the activity. The clock network is every cell on a clock path
(root muxes, regional and port gates, trunk and tree buffers, padding loads).

============================ ======== ======== ======== ======== ======== ========
group (pwr-3), mW            workload workload workload idle     idle     idle
                             ss       tt       ff       ss       tt       ff
============================ ======== ======== ======== ======== ======== ========
SRAM (estimate)              2.90     2.90     2.90     0.14     0.14     0.14
SRAM constant                64.00    64.00    64.00    64.00    64.00    64.00
clock network                8.18     9.96     11.33    2.51     3.04     3.46
sequential                   8.85     11.61    13.40    2.58     3.19     3.67
combinational                6.28     7.44     8.17     0.14     0.01     0.01
total                        90.20    95.91    99.79    69.37    70.38    71.29
============================ ======== ======== ======== ======== ======== ========

The sign-off command computes its own figure at tt on the same workload, from a
simulation of its own and with the same SRAM constant. Against release 1.1 the
workload power at tt is:

========================================== ============ ============ =========
tt, workload, mW                           release 1.1  release 1.2  change
========================================== ============ ============ =========
power run (pwr-1 on rt-7, pwr-3 on rt-15)
SRAM (estimate)                            25.94        2.90         -23.04
SRAM constant                              64.00        64.00        0
clock network                              19.50        9.96         -9.54
sequential                                 22.61        11.61        -11.00
combinational                              7.26         7.44         +0.18
total                                      139.32       95.91        -43.41
sign-off command (so-7, so-10)
total (``power_mw``)                       140.00       96.63        -43.37
clock network (``clock_power_mw``)         19.39        9.86         -9.53
SRAMs with constant (``macro_power_mw``)   89.96        66.92        -23.04
========================================== ============ ============ =========

The sign-off configuration holds the workload power at tt to 98.0 mW, 30% below
so-7, and so-10 met it with 96.63 mW. The sign-off figure is 0.72 mW above pwr-3, as
it was 0.68 mW above pwr-1 in 1.1, and the difference lies in the combinational cells
(8.24 against 7.44 mW). It has not been traced further.

By unit, at tt, the Liberty power of the cells under each top-level instance (without
the SRAM constant) is as follows. The top level holds the clock trunk and tree cells,
and each line buffer contains its SRAMs and their port gates, so its figures are
estimates. The totals are those of the power runs, and the units are rounded.

======================================= ============ ============ ============ ============
unit, mW (pwr-1 on rt-7, pwr-3)         workload 1.1 workload 1.2 idle 1.1     idle 1.2
======================================= ============ ============ ============ ============
top level (clock trunk and trees)       22.183       12.626       2.884        2.970
``u_decoder``                           12.573       5.574        0.004        0.004
``u_lb0`` to ``u_lb3`` (estimate)       28.450       4.856        0.144        0.144
``u_counters``                          3.423        0.205        0.008        0.090
``u_fwd_fifo``                          2.590        2.576        1.778        1.778
``u_aligner``                           1.410        1.372        0.474        0.474
``u_demux``                             1.196        1.198        0.001        0.001
``u_cmd_queue``                         1.038        1.038        0.001        0.001
``u_resp_fifo``                         0.899        0.899        0.064        0.064
``u_output``                            0.607        0.589        0.001        0.001
``u_ahb``                               0.453        0.455        0.442        0.442
seven smaller units                     0.491        0.525        0.365        0.413
total                                   75.316       31.913       6.165        6.380
======================================= ============ ============ ============ ============

The smaller units are ``u_framer``, ``u_gate_bank``, ``u_gpio``, ``u_clock_reset``,
``u_slot``, ``u_config`` and ``u_cmd_receiver``. At idle the fwd_clk side is the largest
part after the clock trunk (``u_fwd_fifo`` and ``u_aligner``, 2.25 mW at tt), because
it has no clock gate and the aligner keeps searching for a marker.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail, with 8 mW for each SRAM.
The block itself uses 0.040% of the supply at tt on the workload (0.714 mV on VSS and
0.698 mV on VDD, run so-10), an estimate like the power it rests on. Both worst points
lie at SRAMs of the far leg (``u_lb3/u_sram_odd`` on VSS and ``u_lb2/u_sram_odd`` on
VDD). The figure is computed with every met5 pin held at the supply over its whole
length, so it covers the drop from the met5 straps down to the cells and nothing above
them. Your grid, from the supply to the block's met5 straps, can use the remaining
2.960%, provided that it drives every strap of both nets along its whole length. A
strap that the chip joins at one end only, or not at all, adds a drop inside the block
that the 0.040% does not include. In release 1.1 the block used 0.054% (so-7).

Clocks
------

Each clock has a mux at its root that selects ``test_clk`` while ``scan_mode`` is 1.
Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation. In scan shift both
are 1, every domain runs from ``test_clk`` and every clock gate, the SRAM port gates
included, is transparent.

=========== ========= ======================================== ========================================
clock       period    root mux (rt-15)                         tree
=========== ========= ======================================== ========================================
core_clk    13.333 ns ``u_clock_reset/u_core_clk_mux``,        gate bank at the pin with 17 regional
                      ``mux2_8`` at the pin                    gates, pre-placed trunks to 17 regions
                                                               and four SRAM branches, leaf trees below
                                                               the taps, a ``clkbuf_16`` beside each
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
times every crossing inside itself. You only need to balance each clock against the
chip logic that exchanges data with the block on it.

The ``test_clk`` input buffer drives the core_clk mux directly and each of the other
three muxes through two ``clkbuf_16`` stages (``clock_test_fwd_0`` and
``clock_test_fwd_1`` for fwd_clk, and likewise for bc_clk and hclk). These branches
are built by ``flow/clock_trunk.tcl`` and carry no repair buffers.

Clock gates
~~~~~~~~~~~

Release 1.2 gates the core_clk tree more finely than 1.1 did. The gate bank at the
core_clk pin holds 17 regional gates, and each SRAM port clock has a gate of its own in
place of the pin buffers of 1.1. Every gate is a ``sky130_fd_sc_hd__sdlclkp_4``.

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
gating, but the supply current follows the traffic much more closely than in 1.1 (see
Power).

Insertion delay
~~~~~~~~~~~~~~~

The figures are clock arrivals from the clock pin, midway between the early and the
late path, so the 5% derates cancel. The mean is taken over the clock pins of the
clock's registers, SRAMs aside, and the port budgets of AXI4-Stream, AHB-Lite and
scan count from it (see Port timing).

====================================== ============= ============= ============= =========
figure (rt-15, so-10), ns              ss            tt            ff            limit
====================================== ============= ============= ============= =========
core_clk insertion, latest clock pin   3.447         1.931         1.293         3.5
core_clk skew over both legs           0.415         0.242         0.164         0.6
core_clk at gates 0 to 8               0.474         0.271         0.187         1.2
core_clk at bank gates 9 to 16         0.810         0.455         0.310         1.2
core flops behind a regional gate      98.64%        98.64%        98.64%        90% min
core_clk mean arrival                  3.310         1.845         1.232
fwd_clk insertion / skew               2.140 / 0.073 1.207 / 0.045 0.806 / 0.032 3.0 / 0.5
fwd_clk mean arrival                   2.111         1.189         0.793
bc_clk insertion / skew                1.741 / 0.078 0.969 / 0.050 0.647 / 0.037
bc_clk mean arrival                    1.703         0.944         0.629
hclk insertion / skew                  1.641 / 0.053 0.912 / 0.035 0.606 / 0.025
hclk mean arrival                      1.615         0.895         0.594
test_clk insertion / skew (shift)      3.712 / 2.631 2.081 / 1.473 1.394 / 0.981
test_clk mean arrival (shift)          3.536         1.974         1.320
====================================== ============= ============= ============= =========

The insertion, skew, gate and share figures come from ``scripts/clock_report.tcl`` as
``make signoff`` ran it in rt-15, and the mean arrivals from the sign-off clock check
of so-10. Every target is met at every corner. At ss the latest clock pin is
``u_config/gate_permit[4]$_DFFE_PN0P_/CLK`` in region 7 and the earliest is
``u_lb0/read_entry_q[0]$_DFFE_PN0P_/CLK`` in region 2. The worst clock transition at
ss is 0.627 ns, at the input of the SRAM clock buffer ``clock_sram_4_0``, against the
0.75 ns limit. Of the 7,697 core flops, 7,592 are behind a regional gate. The others
are the synchronizers, the enable flops and the counters' event sums, which are
registered on the free root.

In the functional mode the port registers of each clock lie close to its mean. At ss
the largest distance is 0.187 ns for core_clk (at
``u_output/m_axis_tdata[47]$_DFFE_PN0P_/CLK``), 0.019 ns for fwd_clk, 0.012 ns for
bc_clk and 0.026 ns for hclk, against 0.5, 0.5, 1.2 and 0.6 ns allowed.

The test_clk skew spans all four trees. The scan chains cross between them only
through lockup latches, and shift timing was met at every corner in so-10. At the 129
port registers of the shift mode test_clk arrives at most 1.060 ns away from the mean
at ss (``port_skew_ns`` of so-10), against the 1.2 ns allowed (0.596 ns at tt and
0.400 ns at ff). The hclk port registers see it earliest, for example
``u_ahb/hresp$_DFF_PN0_/CLK`` at 2.476 ns against a mean of 3.536 ns. The shift
budgets count from the mean, so at those registers they are off by up to that amount.

Core clock trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunks are built by ``flow/clock_trunk.tcl`` and matched by delay at ss.
The trunk latency runs from the core_clk pin to the tap, where the leaf tree of the
region starts. The register arrivals run from the pin to the clock pins of the
region's registers or SRAMs, leaf tree included. To balance a chip path into or out of
a region, add the region's register arrival to the arrival of core_clk at the block
pin.

============== ==================================== ======== ======== ======== ============== ============== ==============
region (rt-15) contents                             trunk ss trunk tt trunk ff registers ss   registers tt   registers ff
============== ==================================== ======== ======== ======== ============== ============== ==============
0              forward FIFO read side, RS decoder   1.895    1.050    0.700    3.240 to 3.371 1.813 to 1.891 1.210 to 1.261
1              packet demux                         2.302    1.272    0.853    3.335 to 3.427 1.861 to 1.917 1.254 to 1.293
2              line buffer 0 logic                  1.914    1.053    0.702    3.033 to 3.413 1.689 to 1.909 1.129 to 1.267
3              line buffer 1 logic                  2.628    1.456    0.977    3.306 to 3.387 1.841 to 1.896 1.239 to 1.279
4              line buffer 2 logic                  2.256    1.256    0.840    3.185 to 3.326 1.776 to 1.866 1.180 to 1.246
5              line buffer 3 logic                  2.569    1.430    0.955    3.354 to 3.399 1.875 to 1.906 1.255 to 1.278
6              output port                          2.072    1.150    0.769    3.124 to 3.371 1.740 to 1.885 1.165 to 1.261
7              command queue, slot control          1.709    0.941    0.631    3.311 to 3.447 1.849 to 1.931 1.237 to 1.293
8              counters                             1.966    1.081    0.724    3.336 to 3.426 1.857 to 1.912 1.243 to 1.282
9              delay buffer bank 0                  1.964    1.084    0.730    3.211 to 3.274 1.781 to 1.822 1.187 to 1.216
10             delay buffer bank 1                  1.795    0.985    0.659    3.189 to 3.269 1.759 to 1.806 1.168 to 1.201
11             delay buffer bank 2                  1.917    1.059    0.712    3.171 to 3.224 1.763 to 1.797 1.173 to 1.197
12             delay buffer bank 3                  1.939    1.069    0.719    3.159 to 3.233 1.754 to 1.800 1.167 to 1.201
13             delay buffer bank 4                  1.830    1.007    0.674    3.245 to 3.319 1.788 to 1.835 1.185 to 1.220
14             delay buffer bank 5                  1.835    1.008    0.674    3.213 to 3.286 1.773 to 1.814 1.177 to 1.204
15             delay buffer bank 6                  1.973    1.093    0.735    3.219 to 3.295 1.791 to 1.837 1.194 to 1.223
16             delay buffer bank 7 (4 entries)      2.129    1.174    0.789    3.208 to 3.266 1.773 to 1.811 1.180 to 1.207
2, SRAMs       line buffer 0 SRAMs                  2.367    1.326    0.892    3.322 to 3.361 1.837 to 1.858 1.214 to 1.226
3, SRAMs       line buffer 1 SRAMs                  2.383    1.338    0.899    3.313 to 3.391 1.834 to 1.886 1.211 to 1.242
4, SRAMs       line buffer 2 SRAMs                  2.221    1.265    0.851    3.289 to 3.305 1.815 to 1.825 1.188 to 1.197
5, SRAMs       line buffer 3 SRAMs                  2.281    1.301    0.872    3.257 to 3.323 1.800 to 1.841 1.180 to 1.205
ungated        synchronizers, counters' event sums  2.203    1.240    0.838    3.204 to 3.389 1.809 to 1.918 1.222 to 1.292
============== ==================================== ======== ======== ======== ============== ============== ==============

All figures are in ns. The 17 regional gates and the flops that register their enables
sit in a bank at the core_clk pin and are clocked from the root, the bank gates through
``clock_banks`` (gate arrival in the table above). The trunks of the banks are built to
reach them 0.25 ns early, as a margin for the routing of their leaf trees, so their
latest registers arrive at 3.224 to 3.319 ns at ss, before the latest of any other
region. The figures come from ``scripts/clock_report.tcl`` on the routed database of
rt-15 with the SPEF that ``make handoff`` extracts for each corner, as ``make signoff``
ran it. ``make handoff`` writes the ss column to
``build/handoff/trunk_latency_ss_100C_1v60.txt``, and in rt-15 that file agrees with
the table. The SRAM rows give the SRAMs' ``clk0`` and ``clk1`` pins (four in each
region), each behind its port gate. The latest of them arrives at 3.391 ns at ss, in
region 3.

Port timing
-----------

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every output
with a 10 fF load, under a 0.75 ns limit on transitions. In so-10 no pin is over that
limit, and the worst is 0.678 ns at ss (an SRAM address pin). The PHY budgets count
from the clock at the block's clock pin. The AXI4-Stream, AHB-Lite and scan budgets count
from the mean clock arrival at the block's registers (see Insertion delay), so they
hold at the chip when your logic on the other side is clocked at the block's pin
arrival plus that mean. For the outputs, a later clock at your registers adds to your
setup margin and takes the same from your hold margin, and for the inputs it does the
reverse.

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
     - none (asynchronous). Each path inside is bounded to 13.333 ns with no hold check.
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
     - held inactive. Each path inside is bounded to 13.333 ns with no hold check.
     - none
   * - ``scan_mode``, ``scan_en``
     - shift
     - held at 1
     - none

Because the PHY budgets hold at the block pins, any difference between the chip's
route of a PHY clock and that of its data comes out of the PHY's own window. Route
``fwd_clk`` with ``phy_rx_*`` and ``bc_clk`` with ``phy_tx_*`` as matched groups.

The hand-off SDC places the mean-arrival budgets on a reference register, the one
nearest the mean at ss. In rt-15 these are
``u_decoder/u_delay_buffer/g_entry[46].stored_word[11]$_DFFE_PP_/CLK`` for core_clk,
``u_ahb/hrdata[14]$_DFF_PN0_/CLK`` for hclk and
``u_decoder/u_key_equation/stage3_valid$_DFF_PN0_/CLK`` for test_clk.

In so-10 every budget above was met at the three corners in both modes. At ss in the
functional mode the worst input paths are ``hresetn`` into its core_clk synchronizer
under the 13.333 ns bound (setup slack 0.414 ns) and ``m_axis_tready`` (0.705 ns), as
``make paths`` reported them in rt-15. Both have less margin than in release 1.1 (0.733
and 1.659 ns). The worst setup slack of the block at ss, 0.227 ns, is on a path inside
it (the demux's channel register into the enable flop of region 4's gate). The worst
hold slack at ss is at a PHY input (``phy_rx_data[25]``, 0.156 ns). The worst hold
slack of the block, 0.073 ns at ff, is a removal check inside it (the core_clk reset
synchronizer into ``u_config/gate_permit[5]``). The shift budgets count from the mean
test_clk arrival, which the port registers miss by up to 1.060 ns at ss (see Insertion
delay).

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
each reset alone. The minimum length covers the longest sequence that a reset must
clear (a reset copy into bc_clk followed by a handshake between core and bc, 280 ns)
with a margin of more than 3. core_clk may stop while ``core_rst_n`` is asserted.
``hresetn`` must meet the 10 ns AHB input budget, because the slave takes it without
a synchronizer.

While ``scan_mode`` is 1 the reset synchronizers are bypassed, so the resets act
directly on the registers. Hold them inactive through a shift.

Scan
----

Eight chains were stitched by location after placement. A chain passes from one clock
domain into another only through a lockup latch, and no chain ends on the first stage
of a synchronizer. The latches are inserted as ``sky130_fd_sc_hd__dlxtn_1`` and may be
resized by repair. In rt-15 ``scan_lockup_0_0`` is still a ``dlxtn_1`` and the two in
chain 7 are ``dlxtn_4`` cells. ``scan_out`` is held at 0 while ``scan_mode`` is 0.

========= =============== ================ ========== ============================= ====================================
chain     in              out              length     domains, in chain order       lockup latches (rt-15)
========= =============== ================ ========== ============================= ====================================
0         ``scan_in[0]``  ``scan_out[0]``  1,090      hclk, core_clk                ``scan_lockup_0_0`` (hclk to core)
1 to 6    ``scan_in[n]``  ``scan_out[n]``  1,089 or   core_clk                      none
                                           1,090
7         ``scan_in[7]``  ``scan_out[7]``  1,090      core_clk, bc_clk, fwd_clk     ``scan_lockup_7_0`` (core to bc),
                                                                                    ``scan_lockup_7_1`` (bc to fwd)
========= =============== ================ ========== ============================= ====================================

The chains hold 8,718 scan cells in rt-15 (chains 2 and 6 have 1,089). That is 8 more
than in release 1.1, the enable flops of the bank gates (``u_gate_bank/enable_q[9]`` to
``enable_q[16]``). Shift runs at 25 MHz on ``test_clk`` with ``scan_mode`` and
``scan_en`` at 1. The block is timed in the modes func and shift only, so scan capture
(``scan_mode`` 1, ``scan_en`` 0) has no timing of its own. The flow writes the chain
order to ``scan_chains.json`` beside the routed database, which ``make handoff`` does
not copy. Take it from there for pattern generation, since the order follows the
placement and changes with every layout. In rt-15 the scan shift simulation of ``make
signoff`` passed through all eight chains of the final netlist.

Views
-----

``make handoff`` reads the routed database and writes the views to ``build/handoff/``,
listed with their checksums in ``SHA256SUMS``. It runs one OpenROAD session for the
database, one for each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) and one for
each mode. It never builds the layout, which ``make route`` does.

======================= ======================================= ========================================= =========================================
view                    file                                    built from                                checked against
======================= ======================================= ========================================= =========================================
layout                  ``valemount_des.gds``                   the flow's final GDS with the SRAM GDS    sign-off DRC and LVS (so-10: clean)
                                                                merged in
abstract                ``valemount_des.lef``                   ``write_abstract_lef`` on a copy of the   checked by ``make handoff``
                                                                routed database, with the L polygon in
                                                                place of each whole-box obstruction
netlist                 ``valemount_des.v``,                    ``write_verilog``, without the cells that sign-off runs the testbench on the
                        ``valemount_des.pg.v``                  have only supply pins, and with supply    routed netlist (so-10: pass)
                                                                pins
parasitics              ``valemount_des_CORNER.spef``           ``extract_parasitics`` with the corner's  every loaded net annotated, else
                                                                RC rules (max, nom, min) and the kit's    ``make handoff`` fails. Also checked by
                                                                via resistances                           ``make handoff``.
timing model            ``valemount_des_CORNER.lib``            ``write_timing_model`` in the functional  checked by ``make handoff``
                                                                mode, one corner loaded, port drivers
                                                                removed
constraints             ``valemount_des_func.sdc``,             ``write_sdc`` after the mode's SDC from   checked by ``make handoff``
                        ``valemount_des_shift.sdc``             ``constraints/``, with propagated clocks
                                                                and the ss parasitics
trunk latency           ``trunk_latency_ss_100C_1v60.txt``,     ``scripts/clock_report.tcl`` on the ss    ``make handoff`` fails if a region has no
                        ``clock_report_ss_100C_1v60.txt``       parasitics                                figure
======================= ======================================= ========================================= =========================================

Before the views are listed in ``SHA256SUMS``, ``make handoff`` checks each against
the routed database and stops on a failure. Each check was seen to fail on a doctored
copy of its view. The results below are those of ``make handoff`` on the views of rt-15.

============= ====================================================== =====================================
view          compared with                                          result on rt-15
============= ====================================================== =====================================
abstract      read back: its outline against the die polygon, the    pass. Outline on 8 layers, 0 of 458
              notch free on every layer, every pin's name, edge,     shapes in the notch, 250 of 250 pins
              layer and position against the database's pin          agree.
parasitics    sign-off's own extraction: rules file, via             pass. Same rules, 0.000% apart in
              resistances, commands and each corner's total          total capacitance (522.2, 479.6 and
              capacitance                                            427.9 pF).
timing model  flat timing of the routed database with the same       pass at ss, tt and ff, within
              SPEF and constraints: setup and hold at the inputs     0.010 ns (outputs within 3.3 ps at
              (derated), output delays and the clock tree            ss). The model follows none of the
                                                                     figures that port drivers move.
constraints   each mode's SDC read back onto ``valemount_des.v``     pass. No warning in either mode.
              with the cell Liberty and the SRAM view
============= ====================================================== =====================================

The timing model check also times the block with ``sky130_fd_sc_hd__buf_4`` port
drivers and fails if the model, which has no drivers, follows a figure that the
drivers move by more than 0.010 ns. A figure counts as followed when the model lies
nearer the driven value. In rt-15 the drivers moved 370 (ss), 333 (tt) and 248 (ff) of
663 figures, and the model followed none of them.

In rt-15 ``make handoff`` ran every check through, copied the GDS and wrote
``SHA256SUMS``, and it ended with ``handoff: PASS``.

The timing model needs care at the top:

* Port drivers and loads are left out, so the arcs carry neither. Give the top its
  own driving cells and wire loads.
* Setup and hold carry the block's own derates (5%, and 10% on paths through an
  SRAM), because ``write_timing_model`` leaves derates out and ``make handoff`` writes
  them back into setup and hold (by up to 0.393 ns at ss in rt-15). The delay arcs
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
  use the netlist with the SPEF and ``valemount_des_shift.sdc``.
* Power is measured at ss, tt and ff by the power run (pwr-3), and at tt only by the
  sign-off command. 64 mW of every total is the 8 mW for each SRAM that the
  sign-off limits add whatever the activity. Both take their activity from simulations
  without cell delays, so glitch power is left out.
* The fwd_clk side (the aligner and the write side of the forward FIFO) has no clock
  gate. It runs whenever fwd_clk runs and draws 2.25 mW at tt at idle (pwr-3).
* The IR drop is computed with every met5 strap fed along its whole length, since no
  bump positions are known (see Supply).
* The placer keeps the decoder, the forward FIFO and the aligner in the upper left leg,
  not in the decoder band under the PHY receive pins that the plan gives them. Every
  timing and clock target holds with this placement in rt-15 and so-10.
* No orientation of the abstract has been checked by placing it in a test top.
* The views come from the routed database of the flow. The closure ECOs eco-1 and
  eco-2 are not part of the hand-off (``runs/eco-1.rst``, ``runs/eco-2.rst``).
