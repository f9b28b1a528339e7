Trial clock tree and global route
=================================

Run grt-1 took the placed database of 07:22 (pl-1b, the first outline) through the
stock clock tree and global route, to judge routability before the planned trunk was
ready. The clock tree step inserted 62 hold buffers. Global route used 13% of the
met1 to met4 resources but stopped with overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met2            799183        131551           16.46%             0 /  1 /  9
    met3            606100         62659           10.34%             1 /  0 /  3
    met4            374332         14482            3.87%             0 /  1 /  1
    Total          2685381        359511           13.39%             1 /  2 / 13
    [ERROR GRT-0116] Global routing finished with congestion.

Eight of the nine congested routing cells lie at y = 462.3 to 469.2 um, over the top
edge of the lower SRAM row (463.8 um), on the read data nets ``rd_data[*]`` that
leave the dout1 pins. Their vertical capacity is 0: the macro's top edge sat 1.5 um
above a 6.9 um routing-cell line, so the cell that holds the pins is mostly blocked.
The ninth is one cell in the upper left leg.

Fix: the SRAM rows are now placed with their top edges 0.8 um above a 6.9 um line
(``flow/macros.tcl``), which the specification now states. The next global route
must confirm that the overflow is gone. Detailed route was not run.
