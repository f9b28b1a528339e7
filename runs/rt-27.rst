The mended RTL laid out: rt-27 (L) and rt-28 (compact)
=======================================================

Commit 5455c9b mends four RTL defects (the demux's pointer rule for first_header 128 to
254, the double count of a line dropped for room, the order of the slot toggle's and the
fwd reset copy's synchronizers, and the shadows that the AHB slave sampled in mid-clear).
The crossings that a reset cleared on one side were mended alike: the slot toggle and the
FIFO pointers now take joint resets (``u_clock_reset.u_*_joint_reset_sync``), and the far
side's clear empties a FIFO by taking the synchronized pointer. This record gives the two
layouts of that RTL and what they missed. The bench's new parts are in
``doc/verification.rst`` (Mended defects).

Runs
----

rt-27 (L) and rt-28 (compact) are ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on their own
clean checkouts of 5455c9b, empty build folders and HOME, side by side. The flow took 124
and 128 minutes and reached detailed routing with no overflow and no weak driver left over
0.45 ns that could be sized. Global route's repair started from -0.025 ns (L) and +0.106 ns
(compact) in the estimate at 90 MHz.

The two outlines then ran their four sign-off runs at once at 8 threads each. Memory ran
out: the kernel ended one router of each routing check (``openroad exited with -9``) and
the L's 75 MHz run itself. The runs of record are so-39 (L, 90 MHz), so-40 and so-41
(compact, 75 and 90 MHz) from the layout runs, and so-38 (L, 75 MHz) below. Every own step of both runs passed except the clock
report at ss in the functional mode (both) and, on the L, the comparison of the two sign-off
reports, which found the 75 MHz report missing.

Results
-------

Figures at ss unless named. rt-26 and rt-25 are the layouts of release 1.4.1 (RTL before the
mends).

======================================= ============= ============= ============= =============
figure                                  rt-26 (L)     rt-27 (L)     rt-25 (c.)    rt-28 (c.)
======================================= ============= ============= ============= =============
setup, func, 75 MHz                     +1.413 ns     +0.999 ns     +1.148 ns     +0.921 ns
setup, func, 90 MHz                     +0.259 ns     -0.046 ns     +0.065 ns     -0.124 ns
hold, func, ff                          +0.086 ns     +0.076 ns     +0.084 ns     +0.098 ns
core_clk insertion (limit 3.5 ns)       3.459 ns      3.668 ns      3.461 ns      3.551 ns
core_clk skew, both legs (limit 0.6 ns) 0.395 ns      0.774 ns      0.383 ns      0.577 ns
clock-pin slew at tt (limit 150 ps)     129 ps        135 ps        141 ps        158 ps
slot latency, 75 / 90 MHz (ns)          250.8 / 242.7 250.2 / 242.1 250.2 / 242.1 250.8 / 242.7
power on the workload at tt, 75 MHz     96.9 mW       96.8 mW       97.2 mW       97.1 mW
placed cells                            46,145        44,923        46,327        45,005
======================================= ============= ============= ============= =============

The setup, hold and clock-pin slew figures of rt-27 and rt-28 come from so-38 to so-41, the
clock figures from ``scripts/clock_report.tcl``, the power from the project's power report
(SRAM figures are estimates from the typical-only view).

What missed
-----------

* 90 MHz setup on the SRAM read into the output register, both outlines. On the L the one
  failing path runs from ``u_lb2/u_sram_odd/u_macro`` (``dout1[10]``) to
  ``u_output/m_axis_tdata[42]`` and ends through ``u_output/_1393_`` (``a21oi_2``, 30 fF,
  0.60 ns slew, 0.56 ns) and ``place10765`` (``buf_2``, three loads, 0.50 ns); the compact
  outline's two paths end through ``u_output/_1353_`` (``a21oi_2``, 0.50 ns) and
  ``place10793`` (``buf_2``, 0.55 ns). This is the class of design review rows K8 and K9:
  the L screens only strengths 0 and 1 after global route, and on the compact outline the
  driver's estimate stayed under the 0.45 ns screen.
* core_clk insertion on both outlines and skew on the L. ``make trunk-corrections`` on each
  routed layout compares each region's routed latest sink with the tree step's estimate.
  The routed tree came out 0.330 ns (L) and 0.309 ns (compact) earlier than estimated at
  the median, but the output port's region 6 on the L only 0.184 ns, so its sinks are the
  latest (3.668 ns at ``u_output/m_axis_tvalid``):

  ::

      trunk_corrections: region   allowance estimated   routed  earlier    new
      trunk_corrections: 6           -0.070     3.852    3.668    0.184   0.15
      trunk_corrections: sram5        0.000     3.745    3.190    0.555   0.00
      trunk_corrections: median shift 0.330 ns; latest routed sink 3.668 ns

  The allowances of ``flow/trunk_l.tcl`` were measured on rt-16 and those of
  ``flow/trunk_compact.tcl`` on rt-20, for the netlist before the mends. The new tables
  were written into the run checkouts only, not committed, since no layout has taken them.
  Taking region 6 earlier also takes the capture clock of the SRAM read paths earlier, so
  the two misses pull against each other.
* On the compact outline, 23 clock pins of the framer's frame register (bc_clk) at 158 ps at
  tt, over the 150 ps limit (141 ps in rt-25).

Every other target of both outlines is met, among them setup at 75 MHz, hold, port skew,
fwd_clk, slew and load, slot latency, drain, IR drop, DRC, LVS, antennas, the 75 MHz power
goal, the scan shift through every chain and the four-state reset check.

Sign-off runs
-------------

======= ========== ====================== =================================================
run     outline    commit                 verdict
======= ========== ====================== =================================================
so-38   L, 75 MHz  5b8f99b (rt-27 linked) SIGNOFF PASS valemount_des: 29 passed
so-39   L, 90 MHz  5455c9b (in rt-27)     FAIL, 27 passed; failed routing (router ended by
                                          the OOM killer) and slack (setup -0.046 ns)
so-40   c., 75 MHz 5455c9b (in rt-28)     FAIL, 28 passed; failed clocks (158 ps at tt)
so-41   c., 90 MHz 5455c9b (in rt-28)     FAIL, 26 passed; failed routing (OOM killer),
                                          slack (setup -0.124 ns) and clocks
======= ========== ====================== =================================================

so-39 to so-41 ran with an empty ``signoff/pending`` and the bench before its run of the
mended defects; the rows that list these misses came with commit 5b8f99b. so-38 ran with
them and with that run: mutants 27 of 30 in the general draw and 18 of 20 in control logic
(survivors 12, 15, 27, 98, 104; ``doc/verification.rst``), coverage 100% of lines and
branches.

ECO trial (eco-3), not adopted
------------------------------

``eco/read_path_sizing/`` holds an ECO that was run on copies of rt-27's and rt-28's
hand-off databases and SPEF, outside the build and outside the repository's checkout. It
sizes one weak driver at a time on the failing paths (strength 2 or less, output slew over
0.2 ns, no clock or trunk net), places it at the nearest site clear of other nets' met1,
and routes only the changed nets while every other net is held as special wiring, so that
the router cannot rewire the trunk (the failure of eco-2). It changed ``u_output/_1393_``
(``a21oi_2`` to ``a21oi_4``) on the L, and ``u_output/_1353_`` (``a21oi_2`` to ``a21oi_4``)
and ``u_output/_1459_`` (``nor2_1`` to ``nor2_2``) on the compact outline. The project's
hand-off extraction then annotated every loaded net, the router's rule check found 0 new
markers, no clock or trunk net changed, and OpenSTA with the sign-off settings gave at ss,
func, 90 MHz:

============================ ========== ==========
endpoint                     before     after
============================ ========== ==========
L ``m_axis_tdata[42]``       -0.046 ns  +0.148 ns
compact ``m_axis_tdata[47]`` -0.124 ns  +0.108 ns
compact ``m_axis_tdata[32]`` -0.022 ns  +0.088 ns
============================ ========== ==========

Worst setup slack at ss, 90 MHz, after the ECO: +0.083 ns (L) and +0.084 ns (compact); no
hold violation at any corner. No GDS was written and the sign-off command was not run on the
results, and the ECO does not touch the core_clk insertion, skew or clock-pin slew misses.
It relies on router behaviour that OpenROAD does not document (held nets as special wiring,
the design kept across commands of a session), so it is kept here and not made a stage.

Not done
--------

No further layout was run. The next one takes the trunk tables measured here and a screen
of strength 2 on the L, and must recover the SRAM read margin at 90 MHz at the same time.
