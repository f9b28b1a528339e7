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
comes from the routed run rt-3 or from its sign-off run so-3, as each table says, and
a later closure run will replace them. Coordinates are in um in the block's own frame,
in R0 with the origin at the lower left corner of the bounding box.

Outline
-------

================================== ===================================================
item                               value (rt-3)
================================== ===================================================
bounding box                       3,100 x 2,655 um (8.231 mm2)
outline                            L with corners (0, 0), (3100, 0), (3100, 1350),
                                   (1550, 1350), (1550, 2655), (0, 2655)
area of the L                      6.208 mm2
notch, free for the PHY            x = 1,550 to 3,100, y = 1,350 to 2,655
                                   (1,550 x 1,305 um)
core area at the notch edges       ends at x = 1,548.34 and y = 1,346.40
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
inner edge   what the block has at the edge (rt-3)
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
pins                             edge        layer position (rt-3)          connects to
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
item (rt-3)                      value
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
tt, 1.80 V, 25 C             142.7 mW (estimate)   so-3. SRAMs 90.0 mW, clock network 22.2 mW
ff, 1.95 V, -40 C            not run
============================ ===================== =========================================

The workload is the testbench run ``test=workload,seed=1`` on the final netlist with
extracted parasitics and core_clk at 75 MHz. The figure is an estimate, because
the SRAM power comes from the SRAMs' typical-only view.

The specification allows a static drop of 3% on each rail, with 8 mW for each SRAM.
The block itself uses 0.054% of it (0.97 mV at tt, run so-3). That figure is computed
with every met5 pin held at the supply over its whole length, so it covers the drop
from the met5 straps down to the cells and nothing above them. Your grid, from the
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
clock       period    root mux (rt-3)                          tree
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
clock's registers, SRAMs aside, and the port budgets of AXI4-Stream, AHB-Lite and scan count from it (see Port
timing).

====================================== ============= ============= ============= =======
figure (rt-3), ns                      ss            tt            ff            limit
====================================== ============= ============= ============= =======
core_clk insertion, latest register    3.372         1.905         1.271         3.5
core_clk skew over both legs           0.494         0.299         0.198         0.6
core_clk at every regional gate        0.426         0.243         0.166         1.2
core_clk mean arrival                  3.128         1.746         1.161
fwd_clk insertion / skew               2.058 / 0.065 1.148 / 0.040 0.767 / 0.028 3.0 / 0.5
fwd_clk mean arrival                   2.027         1.128         0.753
bc_clk insertion / skew                1.729 / 0.082 0.973 / 0.053 0.652 / 0.037
bc_clk mean arrival                    1.695         0.950         0.636
hclk insertion / skew                  1.683 / 0.036 0.938 / 0.024 0.625 / 0.017
hclk mean arrival                      1.668         0.928         0.617
test_clk insertion / skew (shift)      4.791 / 3.722 2.636 / 2.034 1.722 / 1.318
test_clk mean arrival (shift)          3.575         1.993         1.322
====================================== ============= ============= ============= =======

The test_clk skew spans all four trees. The scan chains cross between them only
through lockup latches, and shift timing was met at every corner in so-3.

Core clock trunk latency
~~~~~~~~~~~~~~~~~~~~~~~~

The core_clk trunks are built by ``flow/clock_trunk.tcl`` and matched by delay at ss.
The trunk latency runs from the core_clk pin to the tap, where the leaf tree of the
region starts. The register arrivals run from the pin to the clock pins of the
region's registers or SRAMs, leaf tree included. To balance a chip path into or out of
a region, add the region's register arrival to the arrival of core_clk at the block
pin.

============= ================================== ======== ======== ======== ============== ============== ==============
region (rt-3) contents                           trunk ss trunk tt trunk ff registers ss   registers tt   registers ff
============= ================================== ======== ======== ======== ============== ============== ==============
0             forward FIFO read side, RS decoder 1.263    0.692    0.462    3.104 to 3.269 1.724 to 1.826 1.141 to 1.211
1             packet demux                       2.108    1.172    0.788    3.274 to 3.348 1.836 to 1.883 1.233 to 1.267
2             line buffer 0 logic                1.913    1.055    0.705    2.971 to 3.300 1.656 to 1.854 1.108 to 1.244
3             line buffer 1 logic                2.327    1.291    0.860    3.154 to 3.372 1.762 to 1.905 1.171 to 1.271
4             line buffer 2 logic                1.821    1.018    0.683    2.970 to 3.166 1.660 to 1.783 1.102 to 1.190
5             line buffer 3 logic                2.444    1.359    0.906    3.226 to 3.341 1.804 to 1.880 1.202 to 1.258
6             output port                        1.671    0.927    0.621    2.878 to 3.265 1.606 to 1.838 1.073 to 1.223
7             command queue, slot control        1.244    0.684    0.458    2.918 to 3.037 1.629 to 1.699 1.083 to 1.132
8             counters                           1.784    0.992    0.661    3.169 to 3.242 1.778 to 1.822 1.185 to 1.216
2, SRAMs      line buffer 0 SRAMs                2.687    1.508    1.017    3.157 to 3.288 1.772 to 1.859 1.191 to 1.252
3, SRAMs      line buffer 1 SRAMs                2.687    1.513    1.020    3.187 to 3.258 1.803 to 1.849 1.210 to 1.241
4, SRAMs      line buffer 2 SRAMs                2.585    1.456    0.977    3.106 to 3.224 1.745 to 1.826 1.159 to 1.215
5, SRAMs      line buffer 3 SRAMs                2.668    1.512    1.018    3.225 to 3.275 1.824 to 1.854 1.214 to 1.235
ungated       synchronizers, reset synchronizers 2.037    1.158    0.782    3.050 to 3.295 1.732 to 1.879 1.168 to 1.265
============= ================================== ======== ======== ======== ============== ============== ==============

All figures are in ns. The nine regional gates and the flops that register their
enables sit in a bank at the core_clk pin and are clocked from the root (gate arrival
in the table above). The figures come from ``scripts/clock_report.tcl`` on the routed
database of rt-3 with the SPEF that ``make handoff`` extracts for each corner, as
``make signoff`` runs it, and they equal those of so-3. ``make handoff`` writes the ss
column to ``build/handoff/trunk_latency_ss_100C_1v60.txt``.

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
nearest the mean at ss. In rt-3 these are
``u_lb0/queue_tail_q[1]$_DFFE_PN0P_/CLK`` for core_clk,
``u_ahb/hrdata[15]$_DFF_PN0_/CLK`` for hclk and
``u_counters/counter_shadow[133]$_DFFE_PN0P_/CLK`` for test_clk.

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
domain into another only through a lockup latch (``sky130_fd_sc_hd__dlxtn_1``), and
no chain ends on the first stage of a synchronizer. ``scan_out`` is held at 0 while
``scan_mode`` is 0.

========= =============== ================ ========== ============================= ====================================
chain     in              out              length     domains, in chain order       lockup latches (rt-3)
========= =============== ================ ========== ============================= ====================================
0         ``scan_in[0]``  ``scan_out[0]``  1,089      hclk, core_clk                ``scan_lockup_0_0`` (hclk to core)
1 to 6    ``scan_in[n]``  ``scan_out[n]``  1,088 or   core_clk                      none
                                           1,089
7         ``scan_in[7]``  ``scan_out[7]``  1,089      core_clk, bc_clk, fwd_clk     ``scan_lockup_7_0`` (core to bc),
                                                                                    ``scan_lockup_7_1`` (bc to fwd)
========= =============== ================ ========== ============================= ====================================

The chains hold 8,710 scan cells in rt-3 (chains 2 and 6 have 1,088). Shift runs at
25 MHz on ``test_clk`` with ``scan_mode`` and ``scan_en`` at 1. The block is timed in
the modes func and shift only, so scan capture (``scan_mode`` 1, ``scan_en`` 0) has no
timing of its own. The flow writes the chain order to ``scan_chains.json`` beside the
routed database, which ``make handoff`` does not copy. Take it from there for pattern
generation. In so-3 the scan shift simulation passed through all eight chains of the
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
layout                  ``valemount_des.gds``                   the flow's final GDS with the SRAM GDS    sign-off DRC and LVS (so-3: clean)
                                                                merged in
abstract                ``valemount_des.lef``                   ``write_abstract_lef`` on a copy of the   checked by ``make handoff``
                                                                routed database, with the L polygon in
                                                                place of each whole-box obstruction
netlist                 ``valemount_des.v``,                    ``write_verilog``, without the cells that sign-off runs the testbench on the
                        ``valemount_des.pg.v``                  have only supply pins, and with supply    routed netlist (so-3: pass)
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
copy of its view. The results below are those on rt-3.

============= ====================================================== =====================================
view          compared with                                          result on rt-3
============= ====================================================== =====================================
abstract      read back: its outline against the die polygon, the    outline on 8 layers, 0 of 458 shapes
              notch free on every layer, every pin's name, edge,     in the notch, 250 of 250 pins agree
              layer and position against the database's pin
timing model  flat timing of the routed database with the same       within 0.010 ns at each corner
              SPEF and constraints: setup and hold at the inputs     (outputs within 3.4 ps at ss)
              (derated), output delays and the clock tree
parasitics    sign-off's own extraction: rules file, via             same rules, 0.000% apart in total
              resistances, commands and each corner's total          capacitance (502.1, 461.3 and
              capacitance                                            411.6 pF)
constraints   each mode's SDC read back onto ``valemount_des.v``     no warning in either mode
              with the cell Liberty and the SRAM view
============= ====================================================== =====================================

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

* The block is not signed off. Run so-3 ended SIGNOFF OPEN with two items in
  ``signoff/pending``: 7 pins over the 0.75 ns slew limit and 4 SRAM ``dout1`` pins
  over their 27.56 fF load limit at ss, and a clock-pin slew of 211 ps at tt against
  150 ps on 16 of 8,713 clock pins.
* The SRAMs have a typical Liberty view only. They are derated by 10% instead of 5%,
  and every path through an SRAM in each timing model, as well as the power figure,
  is an estimate.
* The timing models cover the functional mode only. For scan shift at the chip level,
  use the netlist with the SPEF and ``valemount_des_shift.sdc``.
* Power has been run at tt only.
* No orientation of the abstract has been checked by placing it in a test top.
* The views come from the routed database of the flow. The closure ECO eco-1 made the
  layout worse and is not part of the hand-off (``runs/eco-1.rst``).
