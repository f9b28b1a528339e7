Power changes of release 1.2: trial trees cts-4, trial layout rt-8a and run rt-8
===============================================================================

Release 1.2 recovers power from the report of pwr-1 (``runs/pwr-1.rst``). At tt on the
workload, 76.0 mW of the 140.0 mW of so-7 is Liberty power of cells and SRAMs, and 64.0 mW is
the 8 mW per SRAM that the limits add to every run whatever the activity. The target of
98.0 mW therefore asks for the Liberty part to fall from 76.0 to 34.0 mW or less. Its
largest parts in pwr-1 were:

=====================================================  ========  ===========================
item (tt, workload)                                    mW        activity in pwr-1
=====================================================  ========  ===========================
SRAM internal power, 8 macros                          25.8      clocks run in 77% of the
                                                                 cycles, ports selected in 8.3%
leaf clock buffers (1,179 ``clkbuf_16``)               17.0      region shares
codeword delay buffer flops (2,639)                    9.3       region 0, 86% of the cycles
counters flops (1,090)                                 3.4       region 8, 88% of the cycles
=====================================================  ========  ===========================

Three changes follow from it, each in commit c94c3f6 (specification, Clocking and clock
gating):

* a clock gate on each SRAM port clock, enabled by the port's select, beside its macro pin
  in place of the pin buffer of release 1.1;
* the delay buffer's 74 entries in eight banks of ten on gates 9 to 16 of the gate bank,
  each open in the cycle after a FIFO word is taken while the write pointer is in or just
  before the bank;
* the counters' registered event sums on the free root, so that region 8 runs only in
  the cycle after an event, in place of a term that kept it open whenever any unit was
  busy.

Leaf buffering, trial trees cts-4a to cts-4e
--------------------------------------------

The leaf trees are built by the tree builder with ``clkbuf_16`` at every level, about 6.5
clock pins a buffer, so the leaf buffers draw 9.1 mW of internal power. Five trial trees
were built on the placed database of rt-7 (``make cts`` at 4 threads in copies of its
build folder), each with one change to the tree step, and compared at placement
parasitics at ss with the clock report. The clock power is OpenSTA's at tt with its
default activity, so only the ratios count.

=======  =================================================  ===========  ========  =========  ======
run      change to ``CTS_ARGS`` or to the tree step         leaf buffers clock     insertion  skew
                                                                         power     (ns)       (ns)
=======  =================================================  ===========  ========  =========  ======
rt-7     none                                               1,179 x 16   12.0 mW   3.532      0.418
cts-4a   ``-buf_list`` clkbuf_4, _8, _16                    1,179 x 16   12.0 mW   3.532      0.418
cts-4b   sink clustering, 16 pins in 60 um, clkbuf_8        738 x 8,     8.63 mW   3.541      0.724
                                                            185 x 16
cts-4c   sink clustering, 10 pins in 50 um, balanced levels 979 x 8,     9.71 mW   3.614      0.754
                                                            229 x 16
cts-4d   ``-sink_clustering_buffer`` clkbuf_8 alone         1,179 x 16   12.0 mW   3.532      0.418
cts-4e   every leaf driver sized to clkbuf_8, then split    886 x 8,     10.1 mW   3.539      0.522
                                                            365 x 16
=======  =================================================  ===========  ========  =========  ======

The buffer list and the sink buffer alone leave the tree as it was. Clustering saves up
to 28% of the clock power but leaves the clusters unbalanced inside a region: in cts-4b
the earliest sinks (the Chien search in region 0) came 0.72 ns before the latest, over
the 0.6 ns limit, and the trunk cannot correct skew inside a region. Sizing the leaf
drivers down saves 16%, but the built tree of region 7 then came 0.3 ns earlier than its
trial tree, and the trim added no padding to it (skew 0.522 ns at placement, against 0.418
ns, with 0.1 ns more to come from routing in rt-7). None of them was taken into the flow.

Trial layout rt-8a
------------------

``make place`` and ``make cts`` of the new RTL before the counters change, then ``make
grt``, at 8 threads in a folder of its own. The trunk found 17 gates and built 17 trunks
and the four SRAM branches, with each port gate beside its pin::

    clock_trunk: 17 regional gates, 17 enable flops, 65 ungated sinks
    clock_trunk: region 9         340 sinks, tap at (905, 1475), 1130 um from the bank
    clock_trunk: region 16        136 sinks, tap at (925, 1465), 1100 um from the bank
    clock_trunk: trim round 0, target 3.775 ns, ...

With 17 gates on the root mux every gate was clocked 0.10 ns later than in rt-7 (0.528
against 0.432 ns at placement parasitics), and so was the far leg's SRAM branch, which
sets the target, so the trim target rose from 3.701 to 3.775 ns. The bank gates then got
a buffer of their own (``clock_banks``), which the banks can spare, being about 1,100 um
from the pin with padding on their trunks:

===================================== ============ ============== ==============
figure (placement parasitics, ss)     rt-7         rt-8a, first   rt-8a, with the
                                                                  bank buffer
===================================== ============ ============== ==============
gate CLK arrival, gates 0 to 8        0.432 ns     0.528 ns       0.483 ns
gate CLK arrival, bank gates          -            0.528 ns       0.832 ns
trim target                           3.701 ns     3.775 ns       3.708 ns
core_clk insertion                    3.532 ns     3.614 ns       3.548 ns
core_clk skew over both legs          0.418 ns     0.403 ns       0.401 ns
===================================== ============ ============== ==============

Global route then had no overflow, repair after it left +0.325 ns of setup at ss, and 83
hold buffers were added.

Run rt-8 and its sign-off run so-9
----------------------------------

``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of commit c94c3f6 with an
empty build folder and an empty HOME. The flow took 72 minutes (4,332 s, beside other runs)
and the hand-off views 13. A clean checkout of d25036a, which adds only the power step to
``make signoff``, was started beside it as rt-9 and stopped in detailed route once rt-8's
clock report was read, since its layout was the same (equal logs up to global route).

The hand-off clock report at ss failed two targets::

    clock_report: core_clk insertion (ns)                 3.641   <= 3.500  FAIL u_decoder/u_delay_buffer/g_entry[33].stored_word[28]$_DFFE_PP_/CLK
    clock_report: core_clk skew, both legs (ns)           0.729   <= 0.600  FAIL earliest u_output/skid_data_q[1][41]$_DFFE_PP_/CLK

Every bank came out late. Against the latest sink of each region as the trim left it at
placement parasitics, the routed latest sink was 0.30 to 0.49 ns earlier in every other
region, but only 0.19 to 0.25 ns earlier in the banks and 0.06 ns in bank 4 (region 12):

=======================  ===============  ==============  ============
region                   trimmed (ns)     routed (ns)     difference
=======================  ===============  ==============  ============
0 to 8, ungated, SRAMs   3.687 to 3.724   3.215 to 3.392  -0.295 to -0.485
9 to 16 but 12           3.687 to 3.719   3.451 to 3.494  -0.193 to -0.252
12                       3.700            3.641           -0.059
=======================  ===============  ==============  ============

The global-route estimate still had the banks with the others (region 12 at 3.481 to
3.546 ns), so the difference comes from detailed routing. Each bank's 340 flops are spread
over the whole delay buffer, because the placer groups them by bit for the read
multiplexer, so eight leaf trees of long wires overlap in the densest part of the block.
Region 12's tap net also took an antenna diode, with 0.33 ns of slew at its first leaf
buffer against 0.22 ns in region 11. The fix is a routing allowance in the trunk: each
bank's leaf delay is counted 0.25 ns longer, so its trunk reaches it 0.25 ns earlier.
The other regions are unchanged. At global route on rt-8's placement (cts-4f), the banks'
sinks then came at 3.20 to 3.32 ns against 3.45 to 3.55 ns, and the other regions where
they were.

The sign-off command itself passed on rt-8 (so-9, 23 minutes)::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with gatesim on both netlists (22 of 22), mutants (29 of 30 and 18 of 20), DRC, LVS and
every timing check passed, but ``make signoff`` ended ``signoff: 13 passed, 1 failed`` on
the clock report above. Power on the workload at tt was 99.3 mW (so-9), against 140.0 mW in
so-7 and the target of 98.0 mW. The project's own power run on the same views (pwr-2,
``scripts/power_report.sh`` on the hand-off views of rt-8) gave 98.59 mW, 0.7 mW under the
sign-off figure, as pwr-1 was under so-7:

================================  ===========  ===========  ===========
tt, workload (mW)                 pwr-1 (rt-7) pwr-2 (rt-8) change
================================  ===========  ===========  ===========
SRAM (Liberty, estimate)          25.94        2.90         -23.04
SRAM constant                     64.00        64.00        0
clock network                     19.50        11.74        -7.76
sequential                        22.61        12.42        -10.19
combinational                     7.26         7.53         +0.27
total                             139.32       98.59        -40.73
================================  ===========  ===========  ===========

The largest parts left were the line buffers' regions, open in 77% of the cycles for the
demux's words of every channel: their four leaf trees (1.28 mW), 444 flops and the SRAM
port gates' clock pins, about 2.5 mW in all. Each line buffer changes state only on a
bus cycle of its own channel, so commit 585d6ab gives each region the demux's bus of the
next cycle for its channel, in place of the demux's busy. A first version that also
dropped the open line from the line buffer's busy failed the bench in 9 of 11 runs
(``counter 9 (lines_committed) is 24, expected 12``): the region stopped in the cycle
after a commit, so the registered commit pulse stood two cycles and region 8 counted it
twice. The line buffer's busy now holds its commit and overflow while they are being
registered, and every run passes. In the workload run the line-buffer gates then open in
25.2% of the edges (gating probe, ``doc/verification.rst``).
