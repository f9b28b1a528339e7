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
``doc/plan.rst``. The block is not signed off yet (see Caveats). Every figure below
comes from the routed run rt-5, a clean rebuild of commit 641ecd8, or from its
sign-off run so-4, as each table says. Coordinates are in um in the block's own frame,
in R0 with the origin at the lower left corner of the bounding box.

Outline
-------

================================== ===================================================
item                               value (rt-5)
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
inner edge   what the block has at the edge (rt-5)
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
pins                             edge        layer position (rt-5)          connects to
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
item (rt-5)                      value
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
tt, 1.80 V, 25 C             142.9 mW (estimate)   so-4. SRAMs 90.0 mW, clock network 22.3 mW
ff, 1.95 V, -40 C            not run
============================ ===================== =========================================

The workload is the testbench run ``test=workload,seed=1`` on the final netlist with
extracted parasitics and core_clk at 75 MHz. The figure is an estimate, because
the SRAM power comes from the SRAMs' typical-only view.

The specification allows a static drop of 3% on each rail, with 8 mW for each SRAM.
The block itself uses 0.054% of the supply (0.965 mV on VSS and 0.936 mV on VDD at
tt, run so-4), an estimate like the power it rests on. That figure is computed with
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
clock       period    root mux (rt-5)                          tree
=========== ========= ======================================== =====================================
core_clk    13.333 ns ``u_clock_reset/u_core_clk_mux``,        gate bank at the pin, pre-placed trunks
                      ``mux2_8`` at the pin                    to nine regions and four SRAM branches,
                                                               leaf trees below the taps
fwd_clk     16 ns     ``u_clock_reset/u_fwd_clk_mux``, at the  local tree
                      pin
bc_clk      40 ns     ``u_clock_reset/u_bc_clk_mux``, at the   local tree
                      pin
hclk        20 ns     ``u_clock_reset/u_hclk_mux``, at the pin local tree
test_clk    40 ns     test input of all four muxes             the four trees above
=========== ========= ======================================== =====================================

fwd_clk, bc_clk and hclk are asynchronous to core_clk and to each other, and the block
times every crossing inside itself. You only need to balance each clock against the
chip logic that exchanges data with the block on it.

Insertion delay
~~~~~~~~~~~~~~~

The figures are clock arrivals from the clock pin, midway between the early and the
late path, so the 5% derates cancel. The mean is taken over the clock pins of the
clock's registers, SRAMs aside, and the port budgets of AXI4-Stream, AHB-Lite and
scan count from it (see Port timing).

====================================== ============= ============= ============= =======
figure (rt-5, so-4), ns                ss            tt            ff            limit
====================================== ============= ============= ============= =======
core_clk insertion, latest clock pin   3.506         1.980         1.309         3.5
core_clk skew over both legs           0.604         0.364         0.234         0.6
core_clk at every regional gate        0.425         0.242         0.166         1.2
core_clk mean arrival                  3.148         1.756         1.167
fwd_clk insertion / skew               2.073 / 0.072 1.156 / 0.045 0.773 / 0.034 3.0 / 0.5
fwd_clk mean arrival                   2.044         1.135         0.758
bc_clk insertion / skew                1.746 / 0.085 0.982 / 0.054 0.658 / 0.037
bc_clk mean arrival                    1.709         0.958         0.641
hclk insertion / skew                  1.598 / 0.051 0.890 / 0.033 0.594 / 0.023
hclk mean arrival                      1.567         0.870         0.581
test_clk insertion / skew (shift)      5.564 / 4.320 3.065 / 2.361 2.001 / 1.527
test_clk mean arrival (shift)          3.819         2.131         1.414
====================================== ============= ============= ============= =======

The insertion, skew and gate figures come from ``scripts/clock_report.tcl`` as
``make signoff`` ran it in so-4, and the mean arrivals from the sign-off clock check
of so-4. At ss the core_clk insertion is 6 ps over its limit and the skew 4 ps over.
The latest clock pin is ``u_lb2/u_sram_odd/u_macro/clk0``, an SRAM, and the earliest
is ``u_cmd_queue/entry_q[19][31]$_DFFE_PP_/CLK``. Both targets are met at tt and ff.

The test_clk skew spans all four trees. The scan chains cross between them only
through lockup latches, and shift timing was met at every corner in so-4. The path
from the ``test_clk`` pin to the fwd_clk mux was buffered by repair as a data net, so
test_clk reaches the fwd_clk registers late. At the 129 port registers of the shift
mode it arrives up to 1.717 ns away from the mean at ss (at
``u_aligner/raw_q[1]$_DFFE_PN0P_/CLK``, 5.536 ns against 3.819 ns), and 36 of them
are more than the 1.2 ns allowed. The shift budgets count from the mean, so at
those registers they are off by up to that amount (see Caveats).

Core clock trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunks are built by ``flow/clock_trunk.tcl`` and matched by delay at ss.
The trunk latency runs from the core_clk pin to the tap, where the leaf tree of the
region starts. The register arrivals run from the pin to the clock pins of the
region's registers or SRAMs, leaf tree included. To balance a chip path into or out of
a region, add the region's register arrival to the arrival of core_clk at the block
pin.

============= ================================== ======== ======== ======== ============== ============== ==============
region (rt-5) contents                           trunk ss trunk tt trunk ff registers ss   registers tt   registers ff
============= ================================== ======== ======== ======== ============== ============== ==============
0             forward FIFO read side, RS decoder 1.257    0.687    0.459    3.113 to 3.300 1.728 to 1.843 1.143 to 1.220
1             packet demux                       2.190    1.225    0.821    3.380 to 3.442 1.900 to 1.938 1.273 to 1.301
2             line buffer 0 logic                1.846    1.013    0.673    2.908 to 3.292 1.620 to 1.835 1.082 to 1.221
3             line buffer 1 logic                2.271    1.258    0.840    3.297 to 3.432 1.833 to 1.922 1.220 to 1.286
4             line buffer 2 logic                2.103    1.170    0.783    3.243 to 3.373 1.803 to 1.886 1.200 to 1.258
5             line buffer 3 logic                2.419    1.344    0.896    3.311 to 3.418 1.853 to 1.923 1.231 to 1.283
6             output port                        1.901    1.063    0.708    2.995 to 3.346 1.675 to 1.886 1.116 to 1.251
7             command queue, slot control        1.230    0.673    0.450    2.902 to 3.020 1.616 to 1.687 1.075 to 1.124
8             counters                           1.793    0.997    0.664    3.186 to 3.264 1.788 to 1.835 1.191 to 1.224
2, SRAMs      line buffer 0 SRAMs                2.801    1.570    1.056    3.261 to 3.410 1.828 to 1.929 1.228 to 1.298
3, SRAMs      line buffer 1 SRAMs                2.803    1.574    1.059    3.292 to 3.393 1.853 to 1.919 1.241 to 1.285
4, SRAMs      line buffer 2 SRAMs                2.847    1.615    1.081    3.373 to 3.506 1.901 to 1.980 1.259 to 1.309
5, SRAMs      line buffer 3 SRAMs                2.733    1.542    1.035    3.253 to 3.306 1.837 to 1.874 1.220 to 1.246
ungated       synchronizers, reset synchronizers 2.087    1.188    0.801    3.121 to 3.339 1.773 to 1.900 1.195 to 1.278
============= ================================== ======== ======== ======== ============== ============== ==============

All figures are in ns. The nine regional gates and the flops that register their
enables sit in a bank at the core_clk pin and are clocked from the root (gate arrival
in the table above). The figures come from ``scripts/clock_report.tcl`` on the routed
database of rt-5 with the SPEF that ``make handoff`` extracts for each corner, as
``make signoff`` ran it in so-4. ``make handoff`` writes the ss column to
``build/handoff/trunk_latency_ss_100C_1v60.txt``, and in so-4 that file agrees with
the table. The SRAM rows give the SRAMs' clock pins, and the latest of them (region 4,
3.506 ns at ss) is the one over the 3.5 ns insertion limit.

Port timing
-----------

Every input was timed with a ``sky130_fd_sc_hd__buf_4`` driving it and every output
with a 10 fF load, under a 0.75 ns limit on transitions. The PHY budgets count from
the clock at the block's clock pin. The AXI4-Stream, AHB-Lite and scan budgets count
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
nearest the mean at ss. In rt-5 these are
``u_decoder/u_delay_buffer/entry[11][22]$_DFFE_PP_/CLK`` for core_clk,
``u_ahb/push_entry[51]$_DFFE_PP_/CLK`` for hclk and
``u_decoder/u_delay_buffer/entry[19][26]$_DFFE_PP_/CLK`` for test_clk.

In so-4 every budget above was met at the three corners in both modes. At ss in the
functional mode the worst input paths are ``hresetn`` into its core_clk synchronizer
under the 13.333 ns bound (setup slack 0.715 ns) and ``m_axis_tready`` (1.734 ns), as
``make paths`` reported them. The worst hold slack of the block, 0.092 ns at ff, is a
``scan_in`` path. The shift budgets count from the mean test_clk arrival, which the
fwd_clk registers miss by up to 1.717 ns at ss (see Insertion delay).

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
resized by repair, so in rt-5 ``scan_lockup_0_0`` is a ``dlxtn_2`` and the two in
chain 7 are ``dlxtn_4`` cells. ``scan_out`` is held at 0 while ``scan_mode`` is 0.

========= =============== ================ ========== ============================= ====================================
chain     in              out              length     domains, in chain order       lockup latches (rt-5)
========= =============== ================ ========== ============================= ====================================
0         ``scan_in[0]``  ``scan_out[0]``  1,089      hclk, core_clk                ``scan_lockup_0_0`` (hclk to core)
1 to 6    ``scan_in[n]``  ``scan_out[n]``  1,088 or   core_clk                      none
                                           1,089
7         ``scan_in[7]``  ``scan_out[7]``  1,089      core_clk, bc_clk, fwd_clk     ``scan_lockup_7_0`` (core to bc),
                                                                                    ``scan_lockup_7_1`` (bc to fwd)
========= =============== ================ ========== ============================= ====================================

The chains hold 8,710 scan cells in rt-5 (chains 2 and 6 have 1,088). Shift runs at
25 MHz on ``test_clk`` with ``scan_mode`` and ``scan_en`` at 1. The block is timed in
the modes func and shift only, so scan capture (``scan_mode`` 1, ``scan_en`` 0) has no
timing of its own. The flow writes the chain order to ``scan_chains.json`` beside the
routed database, which ``make handoff`` does not copy. Take it from there for pattern
generation. In so-4 the scan shift simulation passed through all eight chains of the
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
layout                  ``valemount_des.gds``                   the flow's final GDS with the SRAM GDS    sign-off DRC and LVS (so-4: clean)
                                                                merged in
abstract                ``valemount_des.lef``                   ``write_abstract_lef`` on a copy of the   checked by ``make handoff``
                                                                routed database, with the L polygon in
                                                                place of each whole-box obstruction
netlist                 ``valemount_des.v``,                    ``write_verilog``, without the cells that sign-off runs the testbench on the
                        ``valemount_des.pg.v``                  have only supply pins, and with supply    routed netlist (so-4: pass)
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
copy of its view. The results below are those on the views of rt-5 in so-4.

============= ====================================================== =====================================
view          compared with                                          result on rt-5 (so-4)
============= ====================================================== =====================================
abstract      read back: its outline against the die polygon, the    pass. Outline on 8 layers, 0 of 458
              notch free on every layer, every pin's name, edge,     shapes in the notch, 250 of 250 pins
              layer and position against the database's pin          agree.
parasitics    sign-off's own extraction: rules file, via             pass. Same rules, 0.000% apart in
              resistances, commands and each corner's total          total capacitance (500.1, 459.5 and
              capacitance                                            410.2 pF).
timing model  flat timing of the routed database with the same       pass at ss and tt, within 0.010 ns
              SPEF and constraints: setup and hold at the inputs     (outputs within 3.8 ps at ss). Failed
              (derated), output delays and the clock tree            at ff on a fault of the check, and
                                                                     passes when rerun on the same views
                                                                     (see below).
constraints   each mode's SDC read back onto ``valemount_des.v``     not run in so-4, because
              with the cell Liberty and the SRAM view                ``make handoff`` stopped at the ff
                                                                     timing model. Pass in so-5: no
                                                                     warning in either mode.
============= ====================================================== =====================================

At ff the check compared the model with the flat timing twice, without and with
``sky130_fd_sc_hd__buf_4`` port drivers, and failed if the model followed any figure
that the drivers moved. The drivers moved 288 of 663 figures by more than 0.010 ns,
one of them only just, so the model, which has no drivers, lay within 0.010 ns of
both values and was counted as following it. From commit 3bc9fc0 a figure counts as
followed only when the model lies nearer the driven value. Rerun on the same views
after so-4, the check passes at ff (the model follows none of the 288) and agrees with
the flat timing within 0.010 ns (outputs within 1.8 ps).

Because ``make handoff`` stopped there in so-4, it ran neither the constraints check
nor its last step, so the GDS was not copied to ``build/handoff/`` and ``SHA256SUMS``
was not written. The release run so-5 (``make signoff`` at commit 4b0a333 on the same
layout, whose flow stages were all current) ran ``make handoff`` through: every check
passed, at ff too, and it ended with ``handoff: PASS``. The released views are those of
so-5.

The timing model needs care at the top:

* Port drivers and loads are left out, so the arcs carry neither. Give the top its
  own driving cells and wire loads.
* Setup and hold carry the block's own derates (5%, and 10% on paths through an
  SRAM), because ``write_timing_model`` leaves derates out and the check puts them
  back. The delay arcs carry none: derate the instance like a cell at the top.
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

* The block is not signed off. Run so-4 ended SIGNOFF OPEN with two checks open.
  In the electrical check, 2 pins are over the 0.75 ns slew limit at ss (0.794 ns).
  They are the output of ``u_output/_1532_``, an ``o21ai_1`` driving 24 fF, and the
  input of the buffer it drives (``u_output/place11164``). In the clock check, the
  port skew in the shift mode at ss is 1.717 ns against 1.2 ns (36 of 129 port
  registers over), because the path from the ``test_clk`` pin to the fwd_clk mux was
  buffered by repair as a data net.
* The block's own clock report fails at ss by a few picoseconds. The core_clk
  insertion is 3.506 ns against 3.5 ns (at an SRAM ``clk0`` pin) and the skew
  0.604 ns against 0.6 ns.
* The SRAMs have a typical Liberty view only. They are derated by 10% instead of 5%,
  and every path through an SRAM in each timing model, as well as the power and IR
  drop figures, is an estimate.
* The timing models cover the functional mode only. For scan shift at the chip level,
  use the netlist with the SPEF and ``valemount_des_shift.sdc``.
* Power has been run at tt only.
* No orientation of the abstract has been checked by placing it in a test top.
* In so-4 ``make handoff`` stopped at the ff timing model check, so the constraints
  check did not run and the GDS and ``SHA256SUMS`` are missing from
  ``build/handoff/`` (see Views).
* The views come from the routed database of the flow. The closure ECOs eco-1 and
  eco-2 are not part of the hand-off (``runs/eco-1.rst``, ``runs/eco-2.rst``).
