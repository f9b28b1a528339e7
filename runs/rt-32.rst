Release 1.5, the L trimmed on its routes: rt-32
===============================================

rt-31, the L of release 1.5 at commit df068c7, met every target but core_clk insertion:
3.511 ns at ss against 3.5 ns, in region 9 (the first delay buffer bank), with the median
region at 3.392 ns (``runs/rt-31.rst``). The trunk allowances are good to about 0.1 ns, as
much as the margin under the limit, so the L's flow now trims the trunk padding on the
routed layout, where the latency is no longer an estimate. This record gives the stage, two
trials of it with the detailed router that were not kept, and the layout rt-32 with its
sign-off runs. The compact outline keeps its layout rt-30, judged again at the commit of
this layout.

Routed trunk trim
-----------------

``make route`` on the L runs ``flow/route_trunk_trim.sh`` between detailed routing and the
fill cells (commit 8ee4978), with a content stamp of its own. The router's database becomes
``5_2_route_base.odb`` and the trimmed one ``5_2_route.odb``, which the fill step reads.

* ``flow/route_trunk_latest.tcl`` extracts the routed wires (the kit's OpenRCX rules at
  their maximum, in an OpenROAD session of its own) and prints each region's latest
  register clock pin at ss and the median region's. Its figures lie about 0.17 ns above
  those of ``scripts/clock_report.tcl``, which reads the hand-off SPEF with via resistance,
  so only the differences between regions are used.
* ``flow/route_trunk_trim.py`` takes padding cells off each region that is more than
  0.06 ns later than the median region, 0.071 ns a cell (the routed cost of a cell between
  rt-29 and rt-31), rounded up, highest index first. A padding cell only loads its trunk
  net, so the stage runs no router. The wire branches that serve only the removed cells'
  inputs are cut from the trunk net's routed wire, from each pin up to the first point that
  joins anything else, and every other shape of the wire is written back as it was, with
  its non-default rule. The script then reads the wire back and stops unless it equals the
  old wire less the cut branches.
* ``flow/route_trunk_latest.tcl`` runs again on the trimmed database, for the record.

The script's checks were seen to fail. With an empty measurement it stops with
``route_trunk_trim: FAIL no routed latency in empty.log``, and a copy that drops one path
when it writes the wire back stops with ``route_trunk_trim: FAIL clock_trunk_9_0_out: the
wire written back differs from the wire less the cut branches``. Neither wrote a database.

Trials with the detailed router (rt-32a, rt-32b)
------------------------------------------------

Before the wire cut, the trim was tried as in rt-31c, with the trimmed trunk net routed again
by the detailed router, now in a session of its own from a written database (copies of
rt-31's routed database, not used):

* The router stopped twice on a pin without access point on a net that was not touched
  (DRT-1231, ``u_counters/count_q[462]`` RESET_B, then ``u_lb3/odd_next_q`` RESET_B). With
  those two nets' wires taken off as well, it ran through.
* rt-32a, with the non-default rules kept: the first round began with 1,857 faults, 1,836
  of them met3 spacing, each between two shapes of one double-spacing clock net (the
  trunks' 0.68 um jogs, which the routed layout carries and which passed the sign-off
  design-rule check in rt-31). The router rerouted those nets to remove them (1,837, 1,839,
  38, 12, 12 and 0 faults over six rounds), so every clock trunk's wiring changed.
* rt-32b, with the rules lifted from the 98 routed nets that carry one: 28 faults at the
  start and none after four rounds, but the router wrote all of those nets back without
  their rule, at the default width, and every region's latest sink came 0.01 to 0.02 ns
  later by the stage's own measure. Region 9 came to 3.644 ns (3.682 ns before).

So the stage cuts the wire instead, and no router runs.

Layout rt-32
------------

rt-32 is rt-31's routed database (``5_2_route_base.odb``, detailed routing of commit
df068c7, whose inputs are unchanged at 8ee4978) through the new stage, the fill cells and
the final steps, run by ``make route OUTLINE=l`` in a copy of rt-31's build folder. The stage
read region 9 0.121 ns later than the median region and took 2 of its 4 padding cells off
``clock_trunk_9_0_out`` (``clock_padding_9_3`` and ``clock_padding_9_2``, clkinv_8). It cut
7 of the net's 76 wire shapes (7.8 um of met1 and 4 vias). By the stage's measure region
9's latest sink went from 3.682 to 3.602 ns (0.040 ns a cell, not 0.071), 0.041 ns after the
median region, and every other region read the same to the picosecond. The latest region is
now region 4, 0.045 ns after the median.

Runs
----

rt-32 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of commit 8ee4978
whose build folder held rt-31's results. Every content stamp up to detailed routing was
equal, so ``5_2_route_base.odb`` is rt-31's routed database, and the trim stage, the fill
cells and the final steps ran in the same folder on the same content before the run (the
run's flow step found every stage up to date). The compact outline keeps rt-30: ``make
signoff OUTLINE=compact SIGNOFF_RECORD=1 THREADS=8`` on another clean checkout of 8ee4978,
with rt-30's flow results in its build folder, rebuilt nothing of its layout. The two
outlines' hand-off steps ran side by side, and the compact outline's sign-off runs waited
until the L's had ended, so that no more than two sign-off runs shared the machine.

Results
-------

Routed, rt-32 meets core_clk insertion and skew. The latest sink is now in region 4 (line
buffer 2), and region 9's sinks came 0.077 ns earlier at ss than in rt-31. No other
region moved. From ``scripts/clock_report.tcl`` at ss in rt-32's ``make signoff``::

    clock_report: core_clk insertion (ns)                 3.439   <= 3.500  PASS u_lb2/queue_words_q[38]$_DFFE_PN0P_/CLK
    clock_report: core_clk skew, both legs (ns)           0.463   <= 0.600  PASS earliest u_output/skid_data_q[1][15]$_DFFE_PP_/CLK
    clock_report: trunk latency, region 9 (ns)            1.952             INFO sinks 3.335 to 3.434, 340 pins

========================================= ======================== ======================== =====
figure                                    rt-31                    rt-32                    limit
========================================= ======================== ======================== =====
core_clk insertion, ss / tt / ff (ns)     3.511 / 1.951 / 1.304    3.439 / 1.933 / 1.295    3.5
core_clk skew, ss / tt / ff (ns)          0.535 / 0.281 / 0.193    0.463 / 0.263 / 0.183    0.6
region 9 sinks at ss (ns)                 3.411 to 3.511           3.335 to 3.434           \-
hold, func, ss / tt / ff (ns)             +0.038 / +0.167 / +0.065 +0.038 / +0.199 / +0.095 0
test_clk insertion / skew, shift, ss (ns) 3.786 / 1.358            3.714 / 1.286            \-
========================================= ======================== ======================== =====

The hold figures come from the sign-off reports (so-48 and so-50), the others from
``scripts/clock_report.tcl`` in ``make signoff``. Setup slack, slew, power, IR drop, slot
latency and area are those of rt-31 to the last digit shown (power 97.0 mW at tt, an
estimate on the typical-only SRAM view). rt-31's worst hold path at ff ended in region 9
(``g_entry[6]``), whose clock now comes earlier, and that path went from +0.065 to
+0.097 ns.

Sign-off runs
-------------

======= ========== ========== ==============================================================
run     outline    commit     verdict
======= ========== ========== ==============================================================
so-50   L, 75 MHz  8ee4978    SIGNOFF PASS valemount_des: 29 passed
so-51   L, 90 MHz  8ee4978    SIGNOFF PASS valemount_des_90: 29 passed
so-52   c., 75 MHz 8ee4978    SIGNOFF PASS valemount_des_compact: 29 passed
so-53   c., 90 MHz 8ee4978    SIGNOFF PASS valemount_des_compact_90: 29 passed
======= ========== ========== ==============================================================

Each run also lists frozen, rebuilt, levels, faults and record as not applicable. The L's
``make signoff`` ended ``signoff: 21 passed, 0 failed`` and the compact outline's
``signoff: 21 passed, 0 failed``. Every figure of so-52 and so-53 equals that of so-46 and
so-47 but the simulation time, and the compact outline's clock report again reads core_clk
insertion 3.495 ns at ss. As in so-46 to so-49, the proof of mutant 97 did not finish, so it
counts as a survivor (17 of 20 control mutants, 85%).
