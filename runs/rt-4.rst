Closure trials through global route
===================================

Runs rt-4a to rt-4d took the flow of so-3's layout (rt-3) from placement to global
route with the closure fixes, one change at a time where the reports asked for it. Each
ran ``make grt`` at 8 threads in a checkout of its own, on the synthesis and floorplan
of rt-3 (rt-4d on a new floorplan). None of them went on to detailed routing: the clean
rebuild rt-5 takes the adopted fixes to GDS.

What so-3 left open
-------------------

The nets behind each open item were read on rt-3 with sign-off's own parasitics
(``signoff run --only timing,electrical,clocks``, calibre rules at each corner).

``dout1`` load. The four SRAM outputs over 27.56 fF each drive one buffer that repair
had put in the channel above the SRAM, 9 to 56 um away, and one antenna diode:

::

    Net rd_data[134]   Wire capacitance: 0.057   (global route estimate 0.0168)
    Driver pins  u_lb2/u_sram_even/u_macro/dout1[6] output (1850, 463)
    Load pins    ANTENNA_8/DIODE (1793, 472)  u_output/wire18431/A buf_2 (1794, 472)

The estimate after global route was 8.6 to 19 fF, so repair saw no violation, while the
routed wire took 40 to 60 fF. The wire leaves the met4 pin through the crowded row
above the read edge, where 32 read nets, the clock and address pins and the
power straps meet.

Signal slew. The seven pins over 0.75 ns are the inputs of ``buf_4`` and ``buf_6``
cells at the bottom edge, each at the end of a 900 um vertical net that placement's
repair had left between two ``buf_12``:

::

    Net net15485   Wire capacitance: 0.276
    Driver pins  place15492/X (sky130_fd_sc_hd__buf_12) (274, 953)
    Load pins    place15491/A (sky130_fd_sc_hd__buf_4) (274, 40)  u_lb1/u_sram_odd/u_macro/din0[19]

With the global-route parasitics the same seven pins read 0.41 to 0.49 ns, inside the
30% margin of the repair there. Routed, the resistance of the long wire doubles the
slew at its far end, so the margin cannot cover it and the wire length must be bounded.

Clock-pin slew at tt. The worst leaf net, ``clknet_3_7__leaf_clock_tap_2_part2_part1``,
joins three flops of ``u_lb0``, two at (990, 990) and one at (1,480, 529), 190 fF of
wire on a ``clkbuf_16``: 0.330 ns at ss and 0.211 ns at tt. The flow had split its net
twice, at 0.523 and 0.309 ns, and its fixed two rounds ended there; a net of three
sinks could not be split at all. At the clock pins the tt slew is about 1/1.56 of the ss
slew, so the bar of 150 ps at tt is 0.234 ns at ss.

The line-buffer flops spread because each line buffer's 111 registers connect three
places: the pixel stream from the decoder and aligner in the upper leg (y = 1,250 to
1,900 um), its two SRAMs in the lower leg, and the output port in the central channel.
The timing-driven placer puts them between those, over up to 1,000 x 1,000 um
(``u_lb0`` from x = 471 to 1,479 um and y = 5 to 1,011 um). A fence at the SRAMs would
lengthen the paths to the decoder and the output port, whose setup margin is the
smallest in the design, so the leaf trees are built against the bar instead.

Setup. The ten worst functional paths at ss are all SRAM reads: ``dout1`` launched on
the falling edge of clk1, then ten to twelve repeaters (3.1 to 3.3 ns) across the
channel to the output port's skid registers, with 0.029 to 0.19 ns of slack. After the
repair at global route rt-3 had +0.092 ns on that path, and sign-off read 0.063 ns
less. ``make paths`` now writes the ten worst paths of each mode for every run.

Fixes
-----

==================== =================================================================
class                fix (flow file)
==================== =================================================================
``dout1`` load       a ``buf_6`` at each of the 256 ``dout1`` pins, in the first free
                     row facing the read edge, held through global placement and then
                     sized and legalized like other cells; the stub from the pin to it
                     is dont_touch (``read_buffers.tcl``, ``place_ports.tcl``)
signal slew          the repair after global route bounds every signal wire to 500 um
                     (``global_route.tcl``)
clock-pin slew       leaf nets split until none is over 0.18 ns at ss with placement
                     parasitics, nets of two or more sinks included (``post_cts.tcl``,
                     ``clock_trunk.tcl``)
setup margin         setup repaired to 0.15 ns after global route (``global_route.tcl``)
==================== =================================================================

Trials
------

rt-4a held the read buffers dont_touch to the end. The repair after global route then
stopped on the first slow read net, since it may not size the driver:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_lb0/u_sram_odd/read_buffer_10/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_lb0/u_sram_odd/read_data_10

rt-4b freed the buffers after global placement. Global route had no overflow, and its
repair found 950 slew violations and 461 long wires (823 buffers in 589 nets), then no
setup violation at the 0.15 ns margin and 69 hold endpoints. With the flow's own guides
one clock net read over 0.2 ns at ss (0.211 ns, bc_clk), and three ``dout1`` pins still
read 33 to 50 fF. Their stubs, and seven of the 256 in all, had guides up to 228 um long:

::

    u_lb0/u_sram_odd/read_data_5   span 227.7  pin (246.76, 462.04)  buffer A (256.36, 471.63)  met4 strap 244.84-246.44
    u_lb0/u_sram_odd/read_data_11  span 103.5  pin (322.24, 462.04)  buffer A (325.36, 471.63)  met4 strap 326.26-327.86

Each of the seven has a met4 supply strap beside its pin, and its buffer lies in the
next global routing cell up, so the stub must cross a cell edge where the strap takes
the vertical tracks. The rows were cut 5.44 um clear of the SRAM's top and bottom
edges, which put the first row in that next cell.

rt-4c cut the rows 2.72 um clear. The first row then started at 467.84 um, whose
buffer inputs still lay 0.05 um above the cell edge at 469.2 um, and it was stopped.
rt-4d cut them 2 um clear, which put the first row at 465.12 um over the lower SRAMs
and 516.80 um under the upper ones, inside the cells of the pins. Global route then
overflowed at the upper row's write edge, where cells now stood 2 um from the din0
pins:

::

    met2            879620        143999           16.37%             0 /  1 / 28
    met4            434892         13881            3.19%             0 /  1 / 27
    [ERROR GRT-0116] Global routing finished with congestion.

rt-4e kept the 5 um clearance and added one tapped row 2 um from each read edge only,
over the width of the SRAM. The stubs then stayed in their cells, but the buffers'
outputs found no vertical track out of them beside the straps, and global route
overflowed again (9, all on read nets and at the write edges). The read-edge rows
were taken out, and the clean rebuild rt-5 has the settings of rt-4b.

================================ ========= ========= ========= ========= =========
after global route               rt-3      rt-4b     rt-4d     rt-4e     rt-5
================================ ========= ========= ========= ========= =========
overflow                         0         0         56        9         0
repair: slew / long wires        885 / n/a 950 / 461 n/a       n/a       950 / 461
``dout1`` over 27.56 fF (est.)   0         3         n/a       n/a       not read
stubs with detoured guides       n/a       7         n/a       n/a       7
================================ ========= ========= ========= ========= =========

Routed, the seven detoured stubs of rt-5 stayed within the SRAM's limit (runs/rt-5.rst).
