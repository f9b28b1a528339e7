Closure ECO on the routed database
==================================

Run eco-1 is ``flow/eco.tcl`` on the filled database of rt-3 (``6_1_fill.odb``), read
with the parasitics that ``make handoff`` had extracted from that layout at ss and ff.
It ran by hand, at 12 threads (the flow's ``make eco`` target pins 8). The final
report and GDS of the variant eco then came from the flow's own steps
(``do-6_report do-gds``). The ECO made the layout worse, and it is not part of
``make signoff``.

The first try extracted the parasitics in the same session, and the router then
refused the extracted wires:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1564.69, 1.02) end=(1565.15, 158.7), layer met2 on net m_axis_tdata[47]

The script now reads the parasitics of a session of their own. The repair, with 15%
margins on slew and capacitance, then found:

::

    [INFO RSZ-0034] Found 30 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0036] Found 5 capacitance violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 31 nets.
    eco: 5 cells added, 30 nets to route again

The wires of those 30 nets were destroyed and routed again. Detailed routing went
from 1,760 violations to 0 in 17 passes (it held at one violation for several passes),
and to 0 again after the antenna repair; ``check_antennas`` found no net or pin
violation. The run took 17 minutes.

What the layout then showed
---------------------------

``make handoff`` and a sign-off run on the ECO's database (stopped after the timing and
electrical checks) found it worse than rt-3:

::

    handoff_views: FAIL 19 of 46573 loaded nets lack parasitics: clock_trunk_5_1_out clock_tap_sram3 ...
    fail slew/func/ss_100C_1v60: 47 pins over; worst u_lb2/u_sram_odd/place13284/A 2.888 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 7 pins over; worst u_lb2/u_sram_odd/wire19816/X 155.7 fF (at most 81.49)

The repair counted the padded trunk nets as slew misses (their padding loads them on
purpose, within the 0.75 ns limit but not within the margin), so their wires were
destroyed and routed again, and those nets came out without parasitics. It also put
``wire`` buffers on the long SRAM read nets whose new wires it could only estimate,
and those now drive 133 to 156 fF. The next version must keep the trunk and every
clock net out of the repair, size the SRAM read nets' buffers against the extracted
wire of the net they split, and check the parasitic annotation before the database
is taken further.
