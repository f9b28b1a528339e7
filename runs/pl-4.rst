Fencing the decoder band
========================

Runs pl-4 tried to hold the decoder, forward FIFO and aligner in the decoder band and
the far line-buffer logic beside its SRAMs, which cts-1 and cts-2 call for. Each ran
global placement on a copy of the floorplan of 09:02 in a session of its own, and the
last one (pl-4e) in the flow with a pre-placement hook. None of them is in the
committed flow.

What the placer does with a region
----------------------------------

The global placer subtracts the area of every fixed instance in the core (all eight
SRAMs and the taps, 2,312,236 um2) from a region's area, wherever those instances lie,
and it uses the region's bounding box. A band-sized fence therefore reads as a
negative utilization and diverges:

::

    Fixed instances area: 2312236.368 um^2
    Region area: 556590.989 um^2
    Utilization: -11.613 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

A fence that holds the far SRAMs in its group counts them twice (``[ERROR GPL-0304]``),
and a fence kept into legalization leaves 2,049 buffers unplaceable (``[ERROR
DPL-0036]``). What ran was one EXCLUSIVE region over the whole far leg and the notch,
holding the aligner, FIFO, decoder, both far line buffers and the four far SRAMs, and
released once global placement has finished.

=========================== ========== ========== ========== ==========
figure                      pl-2       pl-4d      pl-4e      unit
=========================== ========== ========== ========== ==========
decoder in the band         0%         87.7%      92.7%
forward FIFO in the band    0%         99.2%      44.5%
aligner in the band         3%         98.5%      95.6%
u_lb2 cell to its SRAMs     90 / 917   47 / 398   222 / 773  median / 90th pct, um
core_clk setup, ss          +1.214     +0.114     +0.543     ns
bc_clk setup, ss            +16.233    +3.896     +3.084     ns
core_clk hold, ff           +0.178     +0.173     +0.173     ns
=========================== ========== ========== ========== ==========

pl-4d started the region at the notch's x, pl-4e at the far SRAM group's left edge.
Both put the decoder where the data flow wants it, but the output port is squeezed into
the central channel and the far SRAM read into its skid buffer gets slower, and about
350 timing buffers land in the notch or on SRAMs and are moved up to 1,320 um by
legalization. The clock trunk was not built on either, so whether the insertion delay
improves is not known. The placement stays as in pl-3 until a region that also gives
the output port room is tried.
