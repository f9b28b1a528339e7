Valemount-DES release notes
===========================

Release 1.5
-----------

Release 1.5 mends four defects of the RTL (commit 5455c9b) and lays both outlines out again
with a mended flow, at commit 8ee4978. The outlines, pins, SRAMs, interface,
clocks, modes and speed grades are those of release 1.4.1.

* The demux reads a first_header of 128 to 254 as 255 in the in-step pointer check too, so
  the headers of frames inside a long packet no longer restart it.
* An abort counts in ``lines_dropped_error`` only where the line buffer still holds the line,
  so a line dropped for room counts once, in ``lines_dropped_overflow``.
* The slot toggle, the forward FIFO's write pointer and both response FIFO pointers are
  cleared only by joint resets, which assert while the far side's reset is asserted too. A
  reset of one side alone is answered by the far side's clear, which takes the synchronized
  pointer. fwd_rst_n alone therefore no longer sends a back frame in no slot, and the slot
  toggle keeps its level through it.
* The snapshot shadows and the push result have no reset, so a read in the cycles of a core
  reset returns the snapshot or 0 and never a mixture.

The reference model shared the first two faults and is mended alike. The bench gains the run
``+test=mends +seed=13`` with a test for each defect (``doc/verification.rst``, Mended
defects). The closure ECO script of runs eco-1 and eco-2 leaves the build for ``eco/``.

The first layouts of this RTL, rt-27 and rt-28 (``runs/rt-27.rst``), missed setup at
90 MHz on the SRAM read into the output register, core_clk insertion (and skew on the L)
and, on the compact outline, clock-pin slew at tt. The flow mends each at its cause
(``runs/rt-29.rst``, ``runs/rt-31.rst``, ``runs/rt-32.rst``):

* A branch net of the clock tree builder whose loads lie in groups more than 200 um apart
  gets a clone of its buffer for each group, and the leaf nets of every tree, those of
  fwd_clk, bc_clk and hclk too, are split.
* The trunk trim ends a region on the smaller padding count where the padding swings. The
  L's trunk allowances were measured on rt-29, the compact outline's on rt-28.
* Global route reads the constraints again and repairs setup to a margin of 0.4 ns, and the
  router gets 100 rounds to remove overflow. On the L it ends by taking trunk padding off a
  region whose trunk the router took round a crowded channel.
* On the L, a trim on the routed layout takes trunk padding off a region whose sinks route
  more than 0.06 ns later than the median region's, and cuts the padding cells' wire
  branches without routing again (``flow/route_trunk_trim.sh``).

Both outlines are signed off at both grades, at commit 8ee4978. The L's layout rt-32 (the
routed layout rt-31 with two padding cells of region 9 trimmed) meets core_clk insertion at
3.439 ns (so-50, so-51). The compact outline keeps rt-30, judged again (so-52, so-53). The
first layout rt-31 of the L had missed insertion by 0.011 ns in region 9.

Release 1.4.1
-------------

Release 1.4.1 signs off the compact outline of release 1.4 and rebuilds the L with the same
flow. The RTL, the outlines, the pins, the SRAMs, the interface, the clocks, the modes and
both speed grades are those of release 1.4. The release commit is f6565a6.

The compact outline's slew net came from the global-route stage. Its driver
(``u_output/_1294_``, ``a21oi_2``) drove a single placement buffer when the weak-driver
screen ran, and the timing repair that follows took that buffer out, which left the driver
on a 188 um net with three loads and no screen after it (``runs/rt-25.rst``). The screen now
runs again after the timing repair and once more after antenna repair, each time until no
screened driver is over 0.45 ns, and the stage fails if one that can still be sized is left
over. The change reaches both outlines, so both were rebuilt from a clean checkout of
commit d58d700 with empty build folders and an empty HOME at 8 threads:

======== ======= ============================= ===================================================
run      outline sign-off runs                 verdict of ``make signoff``
======== ======= ============================= ===================================================
rt-26    L       so-30 (75 MHz), so-31 (90)    both SIGNOFF PASS, 29 passed; 21 own steps passed
rt-25    compact so-32 (75 MHz), so-33 (90)    both failed electrical on the pending row alone
======== ======= ============================= ===================================================

In rt-25 no pin is over the slew limit any more, and so-32 and so-33 failed one item only,
the pending row of the slew item, since nothing failed under it ("remove the row"). The row
was then removed (commit f6565a6), and the compact outline was judged on the same layout
by the release runs below. Every other check and every own step of rt-25 passed.

The release runs (``signoff run CONFIG --release``) judged all four configurations on one
checkout of commit f6565a6, whose build folder held rt-26's and rt-25's layouts (linked,
not rebuilt). All four ended ``SIGNOFF PASS``::

    so-34  SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-35  SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-36  SIGNOFF PASS valemount_des_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-37  SIGNOFF PASS valemount_des_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check compared 17 of 17 figures with ``runs/signoff.csv``. The L's pair ran
side by side at 4 threads each (04:38 to 05:09), then the compact pair (05:09 to 05:42).

================================ ============= ============= ============= =============
figure                           L 75 (so-30)  L 90 (so-31)  compact 75    compact 90
================================ ============= ============= ============= =============
worst setup slack, func, ss      +1.413 ns     +0.259 ns     +1.148 ns     +0.065 ns
worst hold slack, ff             +0.086 ns     +0.086 ns     +0.084 ns     +0.084 ns
core_clk insertion at ss         3.459 ns      same layout   3.461 ns      same layout
power on the workload at tt      96.92 mW      98.96 mW      97.23 mW      99.33 mW
================================ ============= ============= ============= =============

The compact outline's 90 MHz margin rose from +0.039 to +0.065 ns, the L's fell from +0.282
to +0.259 ns. On both, the worst path is now ``m_axis_tready`` into the output port's entry
count, whose geometry is the same on both outlines (``runs/rt-25.rst``). The 75 MHz power
goal of 98.0 mW holds on both.

Changed since release 1.4:

* The weak-driver screen after global route runs three times, each until a pass sizes
  nothing; a sized driver stays screened and climbs to the next strength; the stage fails
  if a screened driver that can still be sized is left over 0.45 ns, and names one that is
  over at its largest strength (``flow/global_route.tcl``, ``flow/global_route_check.tcl``).
* ``signoff/pending`` is empty.
* ``runs/signoff.csv`` holds the rows of so-30 to so-33.

Known limits:

* On the compact outline ``u_output/_1294_`` reaches its largest strength (``a21oi_4``)
  and leaves global route at 0.475 ns in the estimate, over the screen; routed it reads
  0.479 ns at ss (0.841 ns in rt-24).
* The screen sizes loads, which raises the slew that strong drivers see (on the compact
  outline ``u_aligner/net14922``, ``buf_4``, 0.589 ns in rt-24's estimate and 0.680 ns in
  grt-9's). Strong drivers are not screened.
* The compact outline's make signoff ran its sign-off step with the pending row still in
  place; the PASS verdicts of the compact configurations come from the release runs on the
  same layout, not from a second make signoff.

Release 1.4
-----------

Release 1.4 adds a derivative of the block on a compact outline: the L with its bottom
leg cut from 1,350 to 1,078 um, so that the bounding box is 3,100 x 2,383 um
(7,387,300 um2, against 8,230,500 um2). The RTL, the SRAMs, the pins of the PHY, the
interface, the clocks, the modes and both speed grades are those of release 1.3, and the
L of release 1.3 stays the default build and stays signed off. Each outline has its own
layout, views and sign-off configurations (``doc/plan.rst``, Compact outline;
``doc/integration.rst``, Compact outline).

The L was rebuilt first, from a clean checkout of ``v1.3`` (rt-19): the same layout, every
figure the same, and both sign-off runs failed only the lock check, since the lock had
gained the compact outline's limits. On the checkout of release 1.4 its configurations pass
(so-22 and so-23, 30 checks each).

The compact outline's layout is rt-24, ``make signoff OUTLINE=compact SIGNOFF_RECORD=1
THREADS=8`` from an empty build folder (``runs/rt-23.rst``). It is not signed off. Its
sign-off runs so-24 (``signoff/valemount_des_compact.toml``) and so-25
(``signoff/valemount_des_compact_90.toml``) ended::

    SIGNOFF FAIL valemount_des_compact (not signed off): 28 passed; failed: electrical
    SIGNOFF FAIL valemount_des_compact_90 (not signed off): 28 passed; failed: electrical

with one net of the output port (``u_output/_1294_``) at 0.841 ns against the 0.75 ns slew
limit at ss. Every other target holds at both grades, the 75 MHz power goal included
(97.21 mW against 98.0 mW), and every step of the project's own passed. Three layouts
missed a target (rt-20, rt-22 and rt-24), so the miss stands in ``signoff/pending`` and
the release carries it. Worst setup slack at ss: +1.084 ns at 75 MHz and +0.039 ns at
90 MHz. core_clk insertion at ss 3.457 ns, skew 0.371 ns. Utilization 51.9% at the
floorplan and 53.8% routed on 5.338 mm2 of core.

The release runs (``signoff run CONFIG --release``) judged all four configurations on one
checkout of commit d10f4fb: so-26 (``valemount_des``) and so-27 (``valemount_des_90``)
ended ``SIGNOFF PASS ...: 30 passed``, and so-28 (``valemount_des_compact``) and so-29
(``valemount_des_compact_90``) ``SIGNOFF FAIL ...: 29 passed; failed: electrical``, each
with its record check 17 of 17. The run records are ``runs/rt-19.rst``, ``runs/rt-20.rst``,
``runs/rt-21.rst`` and ``runs/rt-23.rst``.

Changed since release 1.3:

* ``OUTLINE=l`` (default) or ``OUTLINE=compact`` selects the outline file
  (``flow/outline_l.mk``, ``flow/outline_compact.mk``), the build folder (``build/`` or
  ``build/compact/``) and the sign-off configurations of every target that builds or reads a
  layout. ``signoff/valemount_des_compact.toml`` (75 MHz) and
  ``signoff/valemount_des_compact_90.toml`` (90 MHz) include the locked compact limits;
  the ``[files]`` of each outline moved into a file of their own.
* The pins script places both PHY interfaces from the notch's inner corner that it finds
  in the die polygon, and fits the AHB run under the top edge (9.52 um apart on the
  compact outline). core_clk, its gate bank and the test pins keep the L's heights.
* The trunk script reads its routing allowances from the outline's file
  (``flow/trunk_l.tcl`` with the L's values, ``flow/trunk_compact.tcl`` written by ``make
  trunk-corrections`` from the first compact layout, rt-20) and logs each region's
  estimate for that measurement. The SRAM branches keep no allowance on the compact outline.
* On the compact outline only: no density screen over the decoder band, drivers of
  strength 2 sized up after global route as well, and no track reserve in global routing.
* The floorplan check takes the outline's windows (die polygon, utilization 50 to 54% at
  the floorplan and at most 56% placed on the compact outline, the core_clk window), and
  checks the left-edge pins, the PHY pin offsets and the gate bank's rows. ``make handoff``
  checks the abstract's met5 pins and PHY pins against the L's
  (``scripts/check_outline.py``).
* ``make signoff`` runs the two grades' sign-off runs side by side.
* CI places both outlines and checks each against the other's windows.

The L's flow inputs changed with these scripts, and rt-21 showed that they build the same L:
its databases equal rt-19's byte for byte through the tree step, and its DEF and route
guides after global route.

Release 1.3
-----------

Release 1.3 adds a second speed grade. The same layout is signed off with core_clk at
75 MHz (13.333 ns) and at 90 MHz (11.111 ns, setup uncertainty 0.334 ns), each grade
with its own sign-off configuration, constraints, timing models and bench period
(``doc/plan.rst``, Speed grades). The other clocks, the scan shift mode, the outline,
the pins, the ports and the registers are those of release 1.2. The ports behave the
same cycle for cycle, except that the core copy of ``hresetn`` is released one hclk
cycle later (``doc/interface.rst``, Resets). The 75 MHz grade keeps every target of release 1.2, its power goal of 98.0 mW
on the workload at tt included. The 90 MHz grade has no power target.

The layout is the routed run rt-18, ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a
checkout of commit bcdd506. Its build folder held the synthesis, floorplan and placement
of rt-17, a clean run of commit 3ebbcb4 whose inputs to those stages are the same, so
rt-18 rebuilt the layout from the clock tree step on. After the flow the run was
restarted on commit 6fd06c0, which changes only the sign-off design files (the reset
type of ``hresetn``, below) and a run record, so every flow stage was up to date. Its sign-off runs are so-14
(``signoff/valemount_des.toml``), which ended::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

and so-15 (``signoff/valemount_des_90.toml``), which ended::

    SIGNOFF PASS valemount_des_90: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

Every step of the project's own passed (``signoff: 20 passed, 0 failed``), and both
reports name the same GDS and database. The release runs so-16 (``signoff run
signoff/valemount_des.toml --release``) and so-17 (``signoff run
signoff/valemount_des_90.toml --release``), on the same checkout and layout, ended::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

each with its record check comparing every figure with ``runs/signoff.csv`` (17 of 17).

The run records are ``runs/before-90.rst`` (the 1.2 layout timed at 90 MHz),
``runs/rt-16.rst`` (the attempts at the layout) and ``runs/rt-18.rst`` (the clean run
rt-17, its sign-off runs so-12 and so-13, and rt-18), and the integration guide gives
the figures of rt-18 for both grades.

Changed since release 1.2, each from the before run (release 1.2's layout rt-15 timed
at 11.111 ns, worst setup slack -1.929 ns with 79 endpoints under 0 in three classes)
or from an attempt of rt-16:

* The core copy of ``hresetn`` starts at an hclk register
  (``u_clock_reset.hresetn_hclk_q``) and then passes the 2-stage synchronizer on
  core_clk. From the pin, whose arrival is the 10 ns AHB input budget, the crossing kept
  +0.414 ns under 13.333 ns (so-10) and failed by 1.808 ns under 11.111 ns. The AHB-Lite
  slave still takes the pin directly.
* The output register takes ``m_axis_tready`` on its enable alone, and the next beat is
  chosen from registers. The path from TREADY into the output flops had +0.705 ns at
  13.333 ns and -1.451 ns at 11.111 ns, with 75 endpoints under 0. The port is proven
  equivalent to that of release 1.2 (``scripts/equiv_check.sh``).
* The enable flops of the 17 regional gates are clocked through a chain of delay cells
  to 0.5 ns before the trunk's target, among the leaves that feed their terms. At the
  root they saw about 2.7 ns of clock skew against those leaves, and the line buffers'
  enable term into ``enable_q[4]`` failed by 1.929 ns at 11.111 ns (+0.227 ns at
  13.333 ns in so-10).
* Constraints per grade (``constraints/func_90.sdc`` and ``shift_90.sdc`` set the period
  and read the 75 MHz files). Every crossing bound, the scan lockup hops included, is one
  core_clk period of the grade from either edge of the launching clock, with no hold
  check. The held inputs of the shift mode are bounded to one period too. The hop from
  the bc_clk flops into the fwd_clk flops of chain 7 takes the same bound, since on rt-15
  it was timed by an edge pair of the two asynchronous clocks (+1.142 ns at 11.111 ns).
* The flow closes the layout with the 90 MHz constraints, and ``make signoff`` judges it
  with both configurations, each with its own power report, worst paths and slot
  latency, and checks that both sign-off reports name the same GDS. ``make handoff``
  writes a timing model per corner and constraints per mode for each grade beside the
  shared layout views. ``GRADE=75`` or ``GRADE=90`` selects the grade of the other
  targets.
* The SRAM read buffers stay FIRM after global placement and are only sized. In the
  first attempt of rt-16 legalization moved them by up to 12 um, and global route
  stopped with 46 overflows, 25 of them read stubs that left the SRAM read edge through
  a tile column with no vertical track.
* Each read buffer is placed with its input pin straight above or below its ``dout1``
  pin. Centred on the pin, the input lay 1.4 um off it, and 13 of the 23 overflows of
  the second attempt were stubs whose buffer input fell into the next tile column.
* When the clock trunk is trimmed, region 2 counts its leaf delay 0.16 ns longer and
  region 6 0.07 ns shorter. In the third attempt of rt-16 (the layout of rt-17), region
  2's latest sink came out only 0.18 ns under the tree step's estimate where the others
  came out about 0.35 ns under it, and the core_clk insertion was 3.618 ns against
  3.5 ns.
* The sign-off design files state ``hresetn`` as an asynchronous reset of the registers
  that it reaches. It clears the AHB registers asynchronously and, since the change
  above, no register takes it on D, so the rtl check of so-12 (on rt-17) failed the
  synchronous reset stated before.
* CI runs the bench and the clock gate probes at both periods, an equivalence proof of
  the output port against release 1.2 and a bench of the ``hresetn`` core copy
  (``make reset-probe``), each seen to fail on a changed copy.

The main figures of the two grades, against release 1.2:

=============================================== ============= ============= =============
figure                                          1.2 (so-10)   1.3, 75 MHz   1.3, 90 MHz
                                                              (so-14)       (so-15)
=============================================== ============= ============= =============
setup slack, func, ss                           +0.227 ns     +1.456 ns     +0.282 ns
hold slack, worst corner and mode               +0.073 ns     +0.086 ns     +0.086 ns
core_clk insertion / skew, ss (clock report)    3.447 /       3.450 /       3.450 /
                                                0.415 ns      0.377 ns      0.377 ns
slot marker to first back-channel word, routed  250.8 ns      250.8 ns      242.7 ns
power on the workload, tt (sign-off command)    96.63 mW      96.90 mW      98.94 mW
                                                              (at most 98)  (no target)
=============================================== ============= ============= =============

Known limits of 1.3:

* At 11.111 ns no reset of the reset_alone run falls in an SRAM access, so the clock gate
  probes hold the rule of a reset in mid-access over the three reset runs of one start
  state together, and not over each run as at 13.333 ns (``doc/verification.rst``).
* The SRAMs have a typical Liberty view only, used at every corner. SRAM path figures,
  power and IR drop are estimates in both grades.
* The trunk allowances of regions 2 and 6 were set from the routing of rt-16 (its third
  attempt). A layout routed differently may need them set again.
* rt-18 took the synthesis, floorplan and placement of rt-17 from its build folder and
  did not rebuild them from a clean checkout. Their inputs are the same at commits
  3ebbcb4, bcdd506 and 6fd06c0.
* The 90 MHz grade has no power target. Its power is measured (pwr-5) but not held to a
  limit.
* Mutants 12, 101 and 107 survive the testbench, as in 1.2 (``doc/verification.rst``).
* The fwd_clk side (aligner and forward FIFO write side) has no clock gate, as in 1.2.
* As in 1.2, the timing models cover the functional mode only, the abstract has been
  checked in R0 only, the decoder, forward FIFO and aligner sit in the upper left leg,
  and the clock gate probes run on the RTL only.

Release 1.2
-----------

Release 1.2 recovers power on the workload, with every target of the specification
kept and the layout signed off again. It is made from the routed run rt-15,
``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit 99a9725 (its build folder
held the synthesis and placement of rt-14, whose inputs to those stages are the same),
whose sign-off run so-10 ended::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with every step of the project's own passed (``signoff: 15 passed, 0 failed``). The release run
so-11, ``signoff run signoff/valemount_des.toml --release`` on the same checkout
and layout, ended::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

The outline, the pins, the ports and the registers are those of release 1.1, so the
interface specification is unchanged. The run records are ``runs/pwr-1.rst`` (power of
1.1), ``runs/rt-8.rst`` (the changes and their trial runs) and ``runs/rt-15.rst`` (the
attempts, the final layout and the release), and the integration guide gives the figures of
rt-15.

Changed since release 1.1, each from the power report of 1.1 (pwr-1):

* A clock gate on each SRAM port clock (``u_write_gate`` on ``clk0``, ``u_read_gate``
  on ``clk1``), enabled by the port's select and placed beside its clock pin. The
  macros' clocks ran in 77% of the cycles of the workload, and each port is selected in
  8.3% of them.
* The codeword delay buffer in eight banks of ten entries, each on a gate of its own
  (gates 9 to 16 of the gate bank, under region 0's permit bit). A bank runs in about
  11% of the cycles of the workload, where region 0 runs in 86%.
* The counters' registered event sums on the free root, so that region 8 runs only in
  the cycle after an event (2.5% of the cycles, against 88%).
* Each line buffer's region runs only for the bus cycles of its channel, its queued
  lines and its own event pulses (25% of the cycles, against 77%).
* The clock trunk takes the new gates: the bank gates are clocked through a buffer of
  their own, the banks' leaf delay is counted with a routing allowance of 0.25 ns, and
  every trunk takes two stages at least.
* ``make signoff`` also writes the project's own power report at ss, tt and ff on the
  workload and at idle (``make power-report``), and CI runs probes on every clock gate
  (``make gating-probes``).

Power on the workload at tt went from 140.0 mW (so-7) to 96.6 mW (so-10), under the
target of 98.0 mW. From the project's own power runs (pwr-1 on rt-7, pwr-3 on rt-15, the
same SRAM constant, SRAM figures estimates):

==========================  ===============  ===============  ===============  ===============  ===============  ===============
mW, release 1.1 / 1.2       workload ss      workload tt      workload ff      idle ss          idle tt          idle ff        
==========================  ===============  ===============  ===============  ===============  ===============  ===============
SRAM (Liberty, estimate)    25.94 / 2.90     25.94 / 2.90     25.94 / 2.90     0.14 / 0.14      0.14 / 0.14      0.14 / 0.14    
SRAM constant (8 x 8 mW)    64.00 / 64.00    64.00 / 64.00    64.00 / 64.00    64.00 / 64.00    64.00 / 64.00    64.00 / 64.00  
clock network               15.94 / 8.18     19.50 / 9.96     22.23 / 11.33    2.42 / 2.51      2.93 / 3.04      3.34 / 3.46    
sequential                  17.16 / 8.85     22.61 / 11.61    26.08 / 13.40    2.49 / 2.58      3.08 / 3.19      3.55 / 3.67    
combinational               6.13 / 6.28      7.26 / 7.44      7.98 / 8.17      0.14 / 0.14      0.01 / 0.01      0.01 / 0.01    
total                       129.17 / 90.20   139.32 / 95.91   146.23 / 99.79   69.19 / 69.37    70.16 / 70.38    71.04 / 71.29  
==========================  ===============  ===============  ===============  ===============  ===============  ===============

Known limits of 1.2: the SRAMs have a typical Liberty view only (SRAM path figures,
power and IR drop are estimates, the same view at every corner), 64 mW of the power is
the 8 mW per SRAM that the limits add whatever the activity, the fwd_clk side (aligner
and forward FIFO write side) has no clock gate and draws about 2.3 mW at idle, the timing
models cover the functional mode only, the abstract has been checked in R0 only, the
decoder, forward FIFO and aligner sit in the upper left leg, the clock gate probes run on
the RTL only, and mutants 12, 101 and 107 survive the testbench (``doc/verification.rst``).


Release 1.1
-----------

Release 1.1 is the signed-off hand-off of the block. It is made from the routed run
rt-7, ``make signoff SIGNOFF_RECORD=1`` on a clean checkout of commit ab2e5ca, whose
sign-off run so-7 ended::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

with every step of the project's own passed (``signoff: 14 passed, 0 failed``), and
``signoff/pending`` empty. The release run so-8, ``signoff run
signoff/valemount_des.toml --release`` on the same checkout and layout, ended::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

its record check comparing it with ``runs/signoff.csv`` of so-7. The RTL is the same
as in release 1.0 (frozen at 6680c4d); the layout differs in the clock tree, the
test_clk branches and repair after global route (``runs/rt-6.rst``). The run record
is ``runs/rt-7.rst``, and the integration guide gives the figures of rt-7 and so-7.

Changed since release 1.0:

* Every open item of 1.0 is closed: signal slew at ss (0.602 ns worst), test_clk port
  skew in the shift mode (1.055 ns), core_clk insertion and skew at ss (3.397 and
  0.503 ns), clock-pin slew at tt (131 ps).
* A clock buffer beside each SRAM clock pin, two trunk stages on each test_clk branch
  to the port clock muxes, no repair buffers on those branches.
* Setup at ss +0.246 ns, hold at ff +0.071 ns; power on the workload 140.0 mW at tt.

Known limits of 1.1: the SRAMs have a typical Liberty view only (SRAM path figures,
power and IR drop are estimates), the timing models cover the functional mode only,
power is measured at tt only, the abstract has been checked in R0 only, the decoder,
forward FIFO and aligner sit in the upper left leg, and mutants 12, 25, 101 and 107
survive the testbench (``doc/verification.rst``), as in 1.0.

Release 1.0
-----------

Release 1.0 is the first hand-off of Valemount-DES, the camera-link deserializer
block of the camera test chip, to chip integration. It is a flat sky130hd block on an
L-shaped outline of 3,100 x 2,655 um with eight 512x32 SRAMs, closing at 75 MHz at
ss, 1.60 V, 100 C.

Release 1.0 is made from the routed run rt-5, a clean rebuild of commit 641ecd8, and
its sign-off run so-4. It is not signed off. so-4 ended::

    SIGNOFF OPEN valemount_des (not signed off): 27 passed; open: clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The release run so-5, ``make signoff`` at commit 4b0a333 on the same layout, ended
the same way with 28 checks passed (its record check within 2% of so-4) and ran every
hand-off check through to ``handoff: PASS``. Later commits change only documents and
run records. The open items are listed under Known limits, and ``runs/rt-5.rst`` is
the run record.

Contents
~~~~~~~~

=========================== ============================================================
item                        what is released
=========================== ============================================================
RTL                         frozen at commit 6680c4d, ``CMD_QUEUE_DEPTH`` 31
layout                      the routed database of rt-5, built by ``make route``
                            from a clean checkout of commit 641ecd8
hand-off views              ``make handoff``: GDS, abstract LEF with the L outline,
                            netlists, SPEF and Liberty at ss, tt and ff, SDC for the
                            modes func and shift, core_clk trunk latency per region
documents                   specification (``doc/plan.rst``), interface
                            (``doc/interface.rst``), integration guide
                            (``doc/integration.rst``), verification, design review
sign-off configuration      ``signoff/``, with the locked limits and the open items
=========================== ============================================================

The integration guide gives the outline, pins, supply, clocks, port timing, resets,
scan chains and views of the released layout.

Known limits
~~~~~~~~~~~~

* Two checks of so-4 are open. 2 pins are over the 0.75 ns slew limit at ss
  (0.794 ns), the output of ``u_output/_1532_``, an ``o21ai_1`` driving 24 fF, and
  the input of the buffer it drives. In the shift mode at ss, test_clk reaches the
  port registers up to 1.717 ns away from its mean against 1.2 ns (36 of 129 port
  registers), because the path from the ``test_clk`` pin to the fwd_clk mux was
  buffered by repair as a data net.
* The block's own clock report fails at ss by a few picoseconds. The core_clk
  insertion is 3.506 ns against 3.5 ns (at an SRAM ``clk0`` pin) and the skew
  0.604 ns against 0.6 ns.
* The SRAMs have a typical Liberty view only. Every timing figure on a path through
  an SRAM, in the block's own runs and in the released timing models, is an estimate,
  and so are the power and the IR drop.
* The timing models cover the functional mode only.
* Power on the workload has been measured at tt only (142.9 mW in so-4).
* In so-4 ``make handoff`` stopped at the Liberty check at ff, on a fault of the check
  that commit 3bc9fc0 fixes. Rerun on the same views, the check passes. Because of the
  stop, the constraints check did not run and the GDS copy and ``SHA256SUMS`` were not
  written. The release run so-5, on the same layout, ran every hand-off check through
  to ``handoff: PASS``, and the released views are those of so-5.
* The abstract has been checked in R0 only, by reading it back for its outline, notch
  and pins. No orientation has been checked by placing it in a test top.
* The decoder, the forward FIFO and the aligner are placed in the upper left leg, not
  in the decoder band under the rx pins that the plan gives them. Timing and the clock
  targets hold this way, the core_clk insertion and skew at ss aside.
* In the functional mode the scan ports carry a nominal 2 ns budget. The tester's
  budgets apply in the shift mode, and scan capture has no timed mode.
* Four mutants survive the testbench in so-4 (12, 25, 101 and 107, listed in
  ``doc/verification.rst``).

Closed since so-3 are the load on the SRAM ``dout1`` pins (read buffers are now
placed at the pins), the clock-pin slew at tt (140 ps against 150 ps) and the setup
slack at ss, now +0.169 ns, with the SRAM read paths at +1.97 ns.
