Trunk and global route on pl-3
==============================

Run cts-2 is ``make cts`` on the pl-3 database with the planned trunk in the flow
(``flow/clock_trunk.tcl`` ahead of the tree builder, leaf trees by ``-clk_nets``), and
grt-2 is ``make grt`` after it. Both used commit 6c8dea8.

Clock figures
-------------

``scripts/clock_report.tcl`` on the tree database, placement parasitics, one corner a
session:

============================================ ======== ======== ======
target                                       ss       ff       limit
============================================ ======== ======== ======
core_clk insertion (ns)                      4.139    1.658    3.5
core_clk skew over both legs (ns)            0.391    0.189    0.6
arrival at the nine gate CLK pins (ns)       0.644    0.237    1.2
core flops behind a regional gate            99.04%   99.04%   90%
fwd_clk insertion / skew (ns)                2.206 /  n/a      3.0 /
                                             0.061             0.5
============================================ ======== ======== ======

The report passed 36 of 36 items at ff and missed only the insertion delay at ss.
Trunk latency per region at ss (ns): 0 2.02, 1 2.68, 2 2.77, 3 3.05, 4 2.81, 5 3.11,
6 2.70, 7 2.19, 8 2.40, SRAM branches 3.30 to 3.38, ungated 2.84. The leaf trees below
the taps still take 1.1 to 1.9 ns, as in cts-1, since the placement is the same.

Unconnected supplies
--------------------

After the tree, 7,652 supply pins were on no net: the tree builder's buffers were never
globally connected, and ``global_connect`` skips the trunk cells because they are
marked dont_touch (``[WARNING ODB-0383] clock_trunk_5_0 is marked do not touch and will
be skipped in global connections``). ``flow/post_cts.tcl`` now releases the mark around
``global_connect``. On a copy of the tree database that left 0 unconnected supply
pins.

Global route
------------

::

    met2            799180        143096           17.91%             0 /  1 / 16
    met3            606057         71494           11.80%             1 /  0 /  4
    Total          2685539        398108           14.82%             1 /  1 / 20
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow over the lower row's read pins (grt-1) is gone with its top edge 0.8 um
above the 6.9 um grid. All 16 congested routing cells now lie at y = 945.3 to 952.2
um, over the top edge of the upper row (946.1 um), on the write data nets that leave
the din0 pins of the mirrored macros. The same offset does not suit both edges,
because the mirrored row brings its write pins to the top edge.

Upper-row offset
----------------

The upper row was then moved on a copy of the tree database, legalized and routed
globally again with the same layer adjustment (0.2 on met1 to met4):

===================================== ========== ==============
upper-row top edge above a 6.9 um line usage      total overflow
===================================== ========== ==============
0.8 um (grt-2)                        14.82%     20
1.74 um                               14.05%     0
6.1 um                                14.00%     0
===================================== ========== ==============

1.74 um is the distance of the lower row's bottom edge (which carries the same write
pins in R0) below its line, and it keeps the rows 60.5 um apart, so the flow now places
the mirrored row there (commit 50f02cd). The next run must confirm it in the flow.
