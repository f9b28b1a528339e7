Shorter core_clk trunk
======================

Runs cts-3a to cts-3e rebuilt the clock tree on the pl-3 placement, each in a build
folder of its own with a changed copy of ``flow/clock_trunk.tcl`` (and, in cts-3e, of
``flow/post_cts.tcl``), 4 threads. ``scripts/clock_report.tcl`` then read each tree
database at ss, tt and ff with placement parasitics, one corner a session.

Cause of the cts-2 miss
-----------------------

In cts-2 every trunk stage drove the same 680 um of wire, so that a near region
detoured or took padding until it matched the farthest branch, the far-leg SRAMs at
2,980 um (five stages). A clkbuf_16 takes about 0.22 ns at ss before any load and
0.31 ps for each um of met3 after that, so five short stages cost 0.66 ns more than
two long ones over the same distance. The clock path of the latest sinks showed the
rest: the root mux2_2 and the bank buffer took 0.59 ns together, and the padding that
was hung on a gate's output slowed the edge into the first stage.

::

    u_clock_reset/u_core_clk_mux/u_cell/X (sky130_fd_sc_hd__mux2_2)   0.289
    clock_bank/X (sky130_fd_sc_hd__clkbuf_16)                        0.298
    u_gate_bank/u_gate7/u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)     0.595   fanout 4, padding

Changes
-------

=========== ================================================================================
trial       change against the one before
=========== ================================================================================
cts-3a      stages of at most 1,500 um, each trunk split evenly into as few as reach its tap
cts-3b      cts-3a with the tree builder's sink clustering (24 sinks, 80 um)
cts-3c      cts-3a with the root mux sized to mux2_8, which drives the bank without a buffer
cts-3d      cts-3c, no padding on gate outputs, leaf trees read again on the padded trunk
cts-3e      cts-3d, padding set again on the built trees before the timing repair
=========== ================================================================================

Results
-------

============ ========= ========= ========= ========= ========= =========
trial        ss insert ss skew   tt insert tt skew   ff insert ff skew
============ ========= ========= ========= ========= ========= =========
cts-2        4.139     0.391     n/a       n/a       1.658     0.189
cts-3a       3.704     0.585     n/a       n/a       1.472     0.276
cts-3b       3.747     0.793     n/a       n/a       1.451     0.310
cts-3c       3.559     0.585     2.056     0.371     1.430     0.276
cts-3d       3.597     0.526     2.090     0.338     1.470     0.275
cts-3e       3.437     0.366     1.996     0.244     1.409     0.214
============ ========= ========= ========= ========= ========= =========

Times are in ns, limits 3.5 ns of insertion and 0.6 ns of skew. Sink clustering
(cts-3b) spread the sinks of regions 0 and 7 by 0.6 to 0.7 ns and was dropped. In
cts-3c and cts-3d the trial trees that the trunk is balanced against differed from
the trees that the flow then built by up to 0.3 ns in the small regions whose flops
are spread over the die (regions 2 and 3, the ungated sinks). cts-3e therefore reads
the built trees after the tree step and moves padding until every region's latest
sink meets the latest one of the regions without padding:

::

    clock_trunk: trim round 0, target 3.597 ns, changes 2 -5 3 -3 5 -2 8 1 ungated -3 ...
    clock_trunk: trimmed region 0        0 padding cells, latest sink 3.597 ns
    clock_trunk: trimmed region 7        0 padding cells, latest sink 3.345 ns

(The trunk's own figures are late arrivals with the flow's derates.) Region 0, the
decoder with 3,116 flops in one leaf tree, now sets the insertion delay. Its trunk is
a single stage with no padding, so the rest lies in its leaf tree (1.9 ns, four
levels), which only a more compact placement of the decoder can shorten. Region 7
has a single stage and no room for padding, so it arrives up to 0.35 ns early; that is
inside the skew limit.

cts-3e is in the flow as of commit 5739712. The figures above rest on placement
parasitics, so the margin of 0.063 ns at ss must be confirmed on the routed database.
