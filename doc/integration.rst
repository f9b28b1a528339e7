Valemount-DES integration guide
===============================

Valemount-DES (``valemount_des``) is the camera-link deserializer of the camera test
chip, hardened flat on sky130hd with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. The chip carries two copies, and each is placed beside its own SerDes PHY. The
PHY fills the notch of the block's L-shaped outline and meets the block on the notch's
two inner edges. The fabric, the core clock and the test signals enter on the left
edge, and the video stream leaves on the bottom edge.

This guide gives what you need to place, supply, clock, time and test a copy. The
ports and registers are specified in ``doc/interface.rst`` and the design in
``doc/plan.rst``. The block is signed off. Every figure below comes from the routed
run rt-7, a clean rebuild of commit ab2e5ca by ``make signoff``, or from its sign-off
run so-7, as each table says. Run so-7 ended ``SIGNOFF PASS`` with 29 checks passed,
and all 14 steps of ``make signoff`` passed, among them the hand-off views and their
checks, the clock reports, the floorplan check and the scan shift and X simulations.
Coordinates are in um in the block's own frame, in R0 with the origin at the lower
left corner of the bounding box.

Outline
-------

================================== ===================================================
item                               value (rt-7)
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
inner edge   what the block has at the edge (rt-7)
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
pins                             edge        layer position (rt-7)          connects to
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
item (rt-7)                      value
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

============================ ===================== =========================================
corner                       power on the workload source
============================ ===================== =========================================
ss, 1.60 V, 100 C            not run
tt, 1.80 V, 25 C             140.0 mW (estimate)   so-7. SRAMs 90.0 mW, clock network 19.4 mW
ff, 1.95 V, -40 C            not run
============================ ===================== =========================================

The workload is the testbench run ``test=workload,seed=1`` on the final netlist with
extracted parasitics and core_clk at 75 MHz. The figure is an estimate, because
the SRAM power comes from the SRAMs' typical-only view.

The specification allows a static drop of 3% on each rail, with 8 mW for each SRAM.
The block itself uses 0.054% of the supply (0.965 mV on VSS and 0.936 mV on VDD at
tt, run so-7), an estimate like the power it rests on. That figure is computed with
every met5 pin held at the supply over its whole length, so it covers the drop from
the met5 straps down to the cells and nothing above them. Your grid, from the
supply to the block's met5 straps, can use the remaining 2.946%, provided that it
drives every strap of both nets along its whole length. A strap that the chip joins
at one end only, or not at all, adds a drop inside the block that the 0.054% does not
include.

Clocks
------

Each clock has a mux at its root that selects ``test_clk`` while ``scan_mode`` is 1.
Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation. In scan shift both
are 1, every domain runs from ``test_clk`` and every regional clock gate is
transparent.

=========== ========= ======================================== =====================================
clock       period    root mux (rt-7)                          tree
=========== ========= ======================================== =====================================
core_clk    13.333 ns ``u_clock_reset/u_core_clk_mux``,        gate bank at the pin, pre-placed trunks
                      ``mux2_8`` at the pin                    to nine regions and four SRAM branches,
                                                               leaf trees below the taps, a
                                                               ``clkbuf_16`` beside each SRAM clock pin
fwd_clk     16 ns     ``u_clock_reset/u_fwd_clk_mux``, at the  local tree
                      pin
bc_clk      40 ns     ``u_clock_reset/u_bc_clk_mux``, at the   local tree
                      pin
hclk        20 ns     ``u_clock_reset/u_hclk_mux``, at the pin local tree
test_clk    40 ns     test input of all four muxes, from its   the four trees above
                      input buffer
=========== ========= ======================================== =====================================

fwd_clk, bc_clk and hclk are asynchronous to core_clk and to each other, and the block
times every crossing inside itself. You only need to balance each clock against the
chip logic that exchanges data with the block on it.

The ``test_clk`` input buffer drives the core_clk mux directly and each of the other
three muxes through two ``clkbuf_16`` stages (``clock_test_fwd_0`` and
``clock_test_fwd_1`` for fwd_clk, and likewise for bc_clk and hclk). These branches
are built by ``flow/clock_trunk.tcl`` and carry no repair buffers.

Insertion delay
~~~~~~~~~~~~~~~

The figures are clock arrivals from the clock pin, midway between the early and the
late path, so the 5% derates cancel. The mean is taken over the clock pins of the
clock's registers, SRAMs aside, and the port budgets of AXI4-Stream, AHB-Lite and
scan count from it (see Port timing).

====================================== ============= ============= ============= =======
figure (rt-7, so-7), ns                ss            tt            ff            limit
====================================== ============= ============= ============= =======
core_clk insertion, latest clock pin   3.397         1.902         1.274         3.5
core_clk skew over both legs           0.503         0.292         0.199         0.6
core_clk at every regional gate        0.426         0.243         0.166         1.2
core_clk mean arrival                  3.253         1.815         1.208
fwd_clk insertion / skew               2.145 / 0.081 1.206 / 0.052 0.807 / 0.038 3.0 / 0.5
fwd_clk mean arrival                   2.110         1.183         0.790
bc_clk insertion / skew                1.748 / 0.105 0.985 / 0.067 0.658 / 0.048
bc_clk mean arrival                    1.707         0.957         0.638
hclk insertion / skew                  1.581 / 0.064 0.881 / 0.043 0.588 / 0.031
hclk mean arrival                      1.548         0.857         0.571
test_clk insertion / skew (shift)      3.664 / 2.682 2.054 / 1.499 1.377 / 1.002
test_clk mean arrival (shift)          3.481         1.947         1.298
====================================== ============= ============= ============= =======

The insertion, skew and gate figures come from ``scripts/clock_report.tcl`` as
``make signoff`` ran it in so-7, and the mean arrivals from the sign-off clock check
of so-7. Every target is met at every corner. At ss the latest clock pin is
``u_counters/snapshot_ack$_DFFE_PN0P_/CLK`` and the earliest is
``u_lb0/line_words_q[5]$_DFFE_PN0P_/CLK``. The worst clock transition at ss is
0.692 ns, at the input of the SRAM clock buffer ``clock_sram_4_1``.

In the functional mode the port registers of each clock lie close to its mean. At ss
the largest distance is 0.248 ns for core_clk (at
``u_output/m_axis_tdata[49]$_DFFE_PN0P_/CLK``), 0.029 ns for fwd_clk, 0.010 ns for
bc_clk and 0.033 ns for hclk, against 0.5, 0.5, 1.2 and 0.6 ns allowed.

The test_clk skew spans all four trees. The scan chains cross between them only
through lockup latches, and shift timing was met at every corner in so-7. At the 129
port registers of the shift mode test_clk arrives at most 1.055 ns away from the mean
at ss, against the 1.2 ns allowed (0.592 ns at tt and 0.391 ns at ff). The hclk port
registers see it earliest, for example ``u_ahb/hrdata[18]$_DFF_PN0_/CLK`` at 2.426 ns
against a mean of 3.481 ns. The shift budgets count from the mean, so at those
registers they are off by up to that amount.

Core clock trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunks are built by ``flow/clock_trunk.tcl`` and matched by delay at ss.
The trunk latency runs from the core_clk pin to the tap, where the leaf tree of the
region starts. The register arrivals run from the pin to the clock pins of the
region's registers or SRAMs, leaf tree included. To balance a chip path into or out of
a region, add the region's register arrival to the arrival of core_clk at the block
pin.

============= ================================== ======== ======== ======== ============== ============== ==============
region (rt-7) contents                           trunk ss trunk tt trunk ff registers ss   registers tt   registers ff
============= ================================== ======== ======== ======== ============== ============== ==============
0             forward FIFO read side, RS decoder 1.266    0.694    0.464    3.101 to 3.332 1.718 to 1.862 1.137 to 1.232
1             packet demux                       2.137    1.184    0.792    3.316 to 3.378 1.853 to 1.892 1.241 to 1.269
2             line buffer 0 logic                1.862    1.024    0.681    2.893 to 3.256 1.610 to 1.816 1.075 to 1.207
3             line buffer 1 logic                2.189    1.218    0.812    3.196 to 3.332 1.777 to 1.866 1.181 to 1.246
4             line buffer 2 logic                2.012    1.119    0.748    3.151 to 3.263 1.743 to 1.818 1.157 to 1.211
5             line buffer 3 logic                2.447    1.362    0.910    3.264 to 3.383 1.826 to 1.902 1.216 to 1.271
6             output port                        1.913    1.072    0.716    3.004 to 3.264 1.686 to 1.840 1.123 to 1.224
7             command queue, slot control        1.630    0.899    0.602    3.241 to 3.359 1.814 to 1.884 1.212 to 1.260
8             counters                           1.940    1.071    0.717    3.314 to 3.397 1.852 to 1.902 1.237 to 1.274
2, SRAMs      line buffer 0 SRAMs                2.383    1.339    0.898    3.181 to 3.272 1.778 to 1.838 1.186 to 1.223
3, SRAMs      line buffer 1 SRAMs                2.352    1.323    0.889    3.146 to 3.218 1.762 to 1.806 1.176 to 1.202
4, SRAMs      line buffer 2 SRAMs                2.286    1.305    0.881    3.258 to 3.317 1.824 to 1.862 1.203 to 1.226
5, SRAMs      line buffer 3 SRAMs                2.249    1.283    0.864    3.183 to 3.220 1.783 to 1.802 1.178 to 1.187
ungated       synchronizers, reset synchronizers 2.050    1.166    0.786    3.068 to 3.279 1.743 to 1.863 1.174 to 1.252
============= ================================== ======== ======== ======== ============== ============== ==============

All figures are in ns. The nine regional gates and the flops that register their
enables sit in a bank at the core_clk pin and are clocked from the root (gate arrival
in the table above). The figures come from ``scripts/clock_report.tcl`` on the routed
database of rt-7 with the SPEF that ``make handoff`` extracts for each corner, as
``make signoff`` ran it in so-7. ``make handoff`` writes the ss column to
``build/handoff/trunk_latency_ss_100C_1v60.txt``, and in so-7 that file agrees with
the table. The SRAM rows give the SRAMs' ``clk0`` and ``clk1`` pins (four in each
region), each driven by a ``clkbuf_16`` placed beside it
(``clock_sram_<region>_<n>_clk0`` and ``_clk1``). The latest of them arrives at
3.317 ns at ss, in region 4.

Port timing
-----------

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every output
with a 10 fF load, under a 0.75 ns limit on transitions. In so-7 no pin is over that
limit, and the worst is 0.602 ns at ss (an SRAM address pin). The PHY budgets count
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
nearest the mean at ss. In rt-7 these are
``u_decoder/u_delay_buffer/entry[45][10]$_DFFE_PP_/CLK`` for core_clk,
``u_ahb/push_entry[58]$_DFFE_PP_/CLK`` for hclk and
``u_decoder/u_delay_buffer/entry[23][12]$_DFFE_PP_/CLK`` for test_clk.

In so-7 every budget above was met at the three corners in both modes. At ss in the
functional mode the worst input paths are ``hresetn`` into its core_clk synchronizer
under the 13.333 ns bound (setup slack 0.733 ns) and ``m_axis_tready`` (1.659 ns), as
``make paths`` reported them. The worst hold slack at ss is at a PHY input
(``phy_rx_data[15]``, 0.179 ns). The worst hold slack of the block, 0.071 ns at ff, is
a removal check inside it (the core_clk reset synchronizer into the response FIFO).
The shift budgets count from the mean test_clk arrival, which the port registers miss
by up to 1.055 ns at ss (see Insertion delay).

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
of a synchronizer. The latches are inserted as ``sky130_fd_sc_hd__dlxtn_1`` and
resized by repair, so in rt-7 ``scan_lockup_0_0`` is a ``dlxtn_2`` and the two in
chain 7 are ``dlxtn_4`` cells. ``scan_out`` is held at 0 while ``scan_mode`` is 0.

========= =============== ================ ========== ============================= ====================================
chain     in              out              length     domains, in chain order       lockup latches (rt-7)
========= =============== ================ ========== ============================= ====================================
0         ``scan_in[0]``  ``scan_out[0]``  1,089      hclk, core_clk                ``scan_lockup_0_0`` (hclk to core)
1 to 6    ``scan_in[n]``  ``scan_out[n]``  1,088 or   core_clk                      none
                                           1,089
7         ``scan_in[7]``  ``scan_out[7]``  1,089      core_clk, bc_clk, fwd_clk     ``scan_lockup_7_0`` (core to bc),
                                                                                    ``scan_lockup_7_1`` (bc to fwd)
========= =============== ================ ========== ============================= ====================================

The chains hold 8,710 scan cells in rt-7 (chains 2 and 6 have 1,088). Shift runs at
25 MHz on ``test_clk`` with ``scan_mode`` and ``scan_en`` at 1. The block is timed in
the modes func and shift only, so scan capture (``scan_mode`` 1, ``scan_en`` 0) has no
timing of its own. The flow writes the chain order to ``scan_chains.json`` beside the
routed database, which ``make handoff`` does not copy. Take it from there for pattern
generation. In so-7 the scan shift simulation passed through all eight chains of the
final netlist.

Views
-----

``make handoff`` reads the routed database and writes the views to ``build/handoff/``,
listed with their checksums in ``SHA256SUMS``. It runs one OpenROAD session for the
database, one for each corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) and one for
each mode. It never builds the layout, which ``make route`` does.

======================= ======================================= ========================================= =========================================
view                    file                                    built from                                checked against
======================= ======================================= ========================================= =========================================
layout                  ``valemount_des.gds``                   the flow's final GDS with the SRAM GDS    sign-off DRC and LVS (so-7: clean)
                                                                merged in
abstract                ``valemount_des.lef``                   ``write_abstract_lef`` on a copy of the   checked by ``make handoff``
                                                                routed database, with the L polygon in
                                                                place of each whole-box obstruction
netlist                 ``valemount_des.v``,                    ``write_verilog``, without the cells that sign-off runs the testbench on the
                        ``valemount_des.pg.v``                  have only supply pins, and with supply    routed netlist (so-7: pass)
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
copy of its view. The results below are those on the views of rt-7 in so-7.

============= ====================================================== =====================================
view          compared with                                          result on rt-7 (so-7)
============= ====================================================== =====================================
abstract      read back: its outline against the die polygon, the    pass. Outline on 8 layers, 0 of 458
              notch free on every layer, every pin's name, edge,     shapes in the notch, 250 of 250 pins
              layer and position against the database's pin          agree.
parasitics    sign-off's own extraction: rules file, via             pass. Same rules, 0.000% apart in
              resistances, commands and each corner's total          total capacitance (498.0, 457.6 and
              capacitance                                            408.6 pF).
timing model  flat timing of the routed database with the same       pass at ss, tt and ff, within
              SPEF and constraints: setup and hold at the inputs     0.010 ns (outputs within 3.6 ps at
              (derated), output delays and the clock tree            ss). The model follows none of the
                                                                     figures that port drivers move.
constraints   each mode's SDC read back onto ``valemount_des.v``     pass. No warning in either mode.
              with the cell Liberty and the SRAM view
============= ====================================================== =====================================

The timing model check also times the block with ``sky130_fd_sc_hd__buf_4`` port
drivers and fails if the model, which has no drivers, follows a figure that the
drivers move by more than 0.010 ns. A figure counts as followed when the model lies
nearer the driven value. In so-7 the drivers moved 344 (ss), 302 (tt) and 290 (ff) of
663 figures, and the model followed none of them.

In so-7 ``make handoff`` ran every check through, copied the GDS and wrote
``SHA256SUMS``, and it ended with ``handoff: PASS``.

The timing model needs care at the top:

* Port drivers and loads are left out, so the arcs carry neither. Give the top its
  own driving cells and wire loads.
* Setup and hold carry the block's own derates (5%, and 10% on paths through an
  SRAM), because ``write_timing_model`` leaves derates out and ``make handoff`` writes
  them back into setup and hold (by up to 0.361 ns at ss in rt-7). The delay arcs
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

* The SRAMs have a typical Liberty view only. They are derated by 10% instead of 5%,
  and every path through an SRAM in each timing model, as well as the power and IR
  drop figures, is an estimate.
* The delay arcs of the timing models carry no derate. Only setup and hold have the
  block's derates put back (see Views).
* The timing models cover the functional mode only. For scan shift at the chip level,
  use the netlist with the SPEF and ``valemount_des_shift.sdc``.
* Power has been run at tt only.
* The IR drop is computed with every met5 strap fed along its whole length, since no
  bump positions are known (see Supply).
* The placer keeps the decoder, the forward FIFO and the aligner in the upper left leg,
  not in the decoder band under the PHY receive pins that the plan gives them. Every
  timing and clock target holds with this placement in so-7.
* No orientation of the abstract has been checked by placing it in a test top.
* The views come from the routed database of the flow. The closure ECOs eco-1 and
  eco-2 are not part of the hand-off (``runs/eco-1.rst``, ``runs/eco-2.rst``).
