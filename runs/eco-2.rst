Closure ECO, second version
===========================

Run eco-2 is the second version of ``flow/eco.tcl`` on the routed layout of rt-3, run
by hand at 4 threads on its hand-off copy (``make handoff`` on rt-3), whose net names
match the SPEF that it reads at ss and ff. It keeps every clock and held net out of the
repair, and it fails before any change if a loaded net lacks parasitics. It was not
adopted.

The script found the slow pins with a 10% margin on the 0.75 ns limit and put one
buffer on each slow signal net, halfway to its far loads, sized by the extracted wire
it takes over (``buf_8`` over 150 fF, else ``buf_4``):

::

    eco: all 46568 loaded nets annotated
    eco: 18 signal nets to split
    eco: split net15485 (0.920 ns, 275.6 fF of wire) with sky130_fd_sc_hd__buf_8 at (274.3, 496.5) for 1 loads
    eco: 18 buffers added, 18 nets to route again

Only the new buffers moved in legalization, and only the 18 split nets lost their
wires. Detailed routing went from 1,505 violations to 0, antenna repair found none,
and the run took 22 minutes.

What the layout then showed
---------------------------

The extraction of the result (``make handoff-views`` on it) stopped:

::

    handoff_views: FAIL 20 of 46586 loaded nets lack parasitics: clock_trunk_5_1_out clock_tap_sram3 clock_tap_sram4 ...

The ECO touched no trunk net, yet the router rewired parts of 20 of them near the new
buffers. In the extracted network of ``clock_tap_sram3`` the driver's pin joins one
node that no resistor links to the rest of the net, so the trunk stage is cut from its
driver as the extractor sees it. The same 20 nets failed in eco-1. A trunk that the
router may touch cannot be kept whole by this kind of ECO, so the repair of long wires
moved into the flow (the 500 um bound after global route, rt-5), and the ECO stays out
of ``make signoff``.
