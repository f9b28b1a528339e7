Global route with the rows at their own offsets
===============================================

Run grt-3 is ``make grt`` of commit 50f02cd: floorplan and placement again with the
upper SRAM row at 1.74 um above the 6.9 um grid, the trunk, the leaf trees with their
supplies connected, and global route. The clock tree is the same as in cts-2 in
structure.

Global route finished with no overflow:

::

    met1            906100        158832           17.53%             0 /  0 /  0
    met2            799183        141494           17.70%             0 /  0 /  0
    met3            606057         64692           10.67%             0 /  0 /  0
    met4            374332         18818            5.03%             0 /  0 /  0
    Total          2685672        383836           14.29%             0 /  0 /  0

The repair after global route, with global-route parasitics and the tree's own
clock arrivals, found no setup violation (``[INFO RSZ-0098] No setup violations
found``) and inserted 3 hold buffers on scan data pins.

The step then stopped in antenna repair:

::

    [INFO GRT-0012] Found 366 antenna violations.
    [INFO GRT-0302] Inserted 169 jumpers for 156 nets.
    [INFO GRT-0012] Found 212 antenna violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clock_trunk_sram5_1

The trunk hook marks its nets dont_touch, so repair cannot put a diode on them. The
next step is to release the nets (not the cells) ahead of global route, as
``post_cts.tcl`` already does for the supplies, and then run detailed routing.

Run grt-4
---------

``flow/post_cts.tcl`` now releases the trunk nets after the tree (their cells stay
dont_touch). Only the tree step and global route ran again, since the stamps of the
earlier stages were unchanged. Global route again had no overflow, the repair after
it found no setup violation and added 3 hold buffers, and antenna repair converged:

::

    [INFO GRT-0012] Found 366 antenna violations.
    [INFO GRT-0302] Inserted 169 jumpers for 156 nets.
    ...
    [INFO GRT-0012] Found 0 antenna violations.

The step took 4 min 43 s at 8 threads and 1.9 GB. Detailed routing was then started
from this database (``make route``) and stopped unfinished with the session. Its first
passes left 39,263 and then 20,485 violations, which is the usual start of the
router's search and says nothing yet about the end.
