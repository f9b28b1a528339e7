Placement on the L outline
==========================

Runs pl-1 and pl-2 took the RTL through synthesis, floorplan, power grid, scan flop
swap, global and detailed placement, and placement repair at the slow and fast
corners. pl-1 used the first outline (3,100 x 2,600 um). pl-2 used the RTL of the
working tree on top of 913cbe6 and an outline raised to 3,100 x 2,655 um, so that the
floorplan utilization of the L is 45%.

Figures of pl-2
---------------

================================== =========================================
item                               value
================================== =========================================
L area, core polygon               6.208 mm2, 6.181 mm2
utilization (cells, taps, macros)  45.0% at floorplan, 45.8% placed
cells after synthesis, scan, place 38,828, 38,886, 44,304
macro keep-outs                    40.0 um to the core edge, 60.26 um between
run time (8 threads)               12 minutes to placement, 9.6 of them global
================================== =========================================

Timing (``scripts/timing_report.tcl``, functional constraints, ideal clocks):

::

    clock      corner check     WNS_ns     TNS_ns  failing
    core_clk   slow   setup      1.214      0.000        0
    core_clk   fast   hold       0.178      0.000        0
    fwd_clk    slow   setup      5.910      0.000        0
    bc_clk     slow   setup     16.233      0.000        0
    hclk       slow   setup      4.623      0.000        0

Shift mode gave +13.46 ns setup and +0.178 ns hold on test_clk. In pl-1 the worst
core_clk path ran from ``u_demux/lb_start`` into the write entry of ``u_lb2`` (+0.80 ns,
about 25 levels with wire buffers). In pl-2 it is the SRAM read of ``u_lb3/u_sram_odd``
into the output port's skid buffer (+1.21 ns), the half-cycle read path of the far
column.

What is wrong with it
---------------------

The placer leaves the decoder band under the rx edge empty and puts the decoder,
aligner and FIFO in the upper left leg, with the line-buffer logic of channels 2 and 3
up to 2,000 um from their SRAMs. Timing holds, but the clock trunk then has to reach
regions that span the whole die (see cts-1). A fence region for the band made the
global placer diverge (``[ERROR GPL-0305]``, it counts every fixed instance against
the region), a partial blockage behaved as a full one and legalization failed
(``[ERROR DPL-0036]``), and seeding the decoder into the band drifted back out. The
band has a soft blockage on every other row for now. Placing the decoder and the far
line-buffer logic where the data flow puts them is open.

The power grid reported 82 ``PDN-0110`` warnings (no met4 to met5 via) along the top
edge of the lower SRAM row, and ``check_power_grid`` still found the grid connected.
IR drop was not analysed.

Run pl-3
--------

pl-3 is the flow of commit 53ef5d6 on the RTL of 6680c4d (``CMD_QUEUE_DEPTH`` 31): the
scan chains are stitched after global placement (8 chains, 8,721 cells, three lockup
latches) and the SRAM top edges sit 0.8 um above the 6.9 um grid. Utilization is
45.0% at the floorplan and 45.8% placed, with 44,338 cells in 0.493 mm2.

::

    clock      corner check     WNS_ns     TNS_ns  failing
    core_clk   slow   setup      0.928      0.000        0
    core_clk   fast   hold       0.173      0.000        0
    fwd_clk    slow   setup      1.220      0.000        0
    bc_clk     slow   setup     16.263      0.000        0
    bc_clk     fast   hold       0.125      0.000        0
    hclk       slow   setup      4.580      0.000        0

The two worst paths are now scan paths that the functional constraints still time:
``scan_in[7]`` into a scan data pin of the output port (+0.93 ns, from the virtual
test_clk, with the warning ``STA-1010 No common period was found between clocks
test_clk and core_clk``), and a lockup latch into the scan data pin of a forward
FIFO synchronizer (+1.22 ns). Neither is a functional path, since scan_en is 0 in this
mode. The worst functional core_clk path is the far SRAM read into the output port
(+0.96 ns). Shift mode gives +13.496 ns setup and +0.173 ns hold on test_clk with the
chains stitched, and the scan shift simulation passes on all eight chains of the
placed netlist.
