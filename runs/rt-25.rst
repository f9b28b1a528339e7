The slew net of the compact outline: grt-5 to grt-9, rt-25 and rt-26
====================================================================

Release 1.4 left the compact outline with one net over the slew limit at ss in both modes
(so-24, so-25): ``net3977``, driven by ``u_output/_1294_`` (``a21oi_2``) into
``u_output/_2001_`` (``nand2_1``) and the two skid flops ``skid_data_q[0][54]`` and
``skid_data_q[1][54]``, at 0.841 ns against 0.75 ns. This record gives the cause, the fix
in the global-route stage, the trace of the 90 MHz margin and the clean layouts of both
outlines with the fix.

Cause (grt-5)
-------------

grt-5 reran the global-route stage of rt-24 on its own tree database (``4_cts.odb``,
``make grt OUTLINE=compact THREADS=8`` in a scratch checkout of commit ea41fe8) with a
scratch hook, not committed, that wraps the flow's ``log_cmd`` and the project's screen and
prints the driver, its cell and the worst slew at its loads after every command. The
driver was already an ``a21oi_2`` on the tree database, placed by the repair at
placement, and drove one load only, the placement buffer ``place10746`` (``buf_2``) 28 um
away. The screen after ``repair_design`` therefore saw 0.258 ns and left it alone. The
timing repair then took the buffer out (``UnbufferMove``, iteration 11 of its table,
"Removed 1 buffers"), so the driver took the three loads 188 um away, and no screen ran
after it::

    trace: before upsize          | u_output/_1294_ sky130_fd_sc_hd__a21oi_2 net net3977 max_slew 0.258 | place10746 sky130_fd_sc_hd__buf_2
    trace: before repair_timing   | u_output/_1294_ sky130_fd_sc_hd__a21oi_2 net net3977 max_slew 0.260 | place10746 sky130_fd_sc_hd__buf_2
    trace: after repair_timing    | u_output/_1294_ sky130_fd_sc_hd__a21oi_2 net net3977 max_slew 0.720 | place10746 gone
    trace: after estimate_parasitics nets over 0.45 ns: 868, worst 0.720 on net3977 sky130_fd_sc_hd__a21oi_2

============================================== ============ ======== =====================
step of the global-route stage (rt-24's tree)  driver       loads    worst slew at ss (ns)
============================================== ============ ======== =====================
pin access                                     a21oi_2      buf_2    0.115 (placement)
first global route, estimate                   a21oi_2      buf_2    0.259
``repair_design`` and the weak-driver screen   a21oi_2      buf_2    0.248
incremental route after placement, estimate    a21oi_2      buf_2    0.260
timing repair (buffer removed)                 a21oi_2      3 cells  0.720
incremental routes, power recovery, antennas   a21oi_2      3 cells  0.720
end of the stage                               a21oi_2      3 cells  0.720
routed, sign-off (so-24)                       a21oi_2      3 cells  0.841
============================================== ============ ======== =====================

So the screen saw the net's loads, and the driver was neither sized in that pass nor made
by the repair: a later step changed the net. The same single pass left 171 drivers of
strength 0 to 2 over 0.45 ns at the end of rt-24's stage (read on its final netlist, see
below). On 136 of their nets a load was sized up during the stage, likely after the net had
been screened; the rest moved with the incremental routes. This was not traced net by net.
On the L (rt-19) the same driver reaches its three loads over 75 um and reads 0.413 ns
routed.

Fix (grt-6 to grt-9)
--------------------

The screen (``flow/global_route.tcl``) now runs after ``repair_design`` as before, again
after the timing repair and once more after antenna repair (``flow/global_route_check.tcl``,
the stage's POST hook), each time until a pass sizes nothing, with the incremental route
after each pass of the last round. A driver that the screen has sized stays screened and
climbs to the next strength. The stage fails if a screened driver that can still be sized
is left over 0.45 ns, and names any driver that is over but at its largest strength.

Each attempt reran the global-route stage on the tree databases of rt-24 (compact) and of
rt-19 (the L, the tree database of the 1.4 scripts, equal to rt-19's):

* grt-6, the screen after the repair and a check at the end: on the compact outline 7
  drivers were left over 0.45 ns after antenna repair (``u_demux/_1769_``, ``xor2_1``, at
  0.461 ns and six more), on the L one (``u_framer/frame_q[59]``, ``sedfxtp_1``, at
  0.452 ns), and the stage failed on both. Kept in part.
* grt-7, the check sizing and rerouting too, and a driver at its largest strength taking a
  buffer by ``insert_buffer``: the buffer insertion stopped the compact stage
  (``EST-0104 inconsistent parasitics state``). Not adopted.
* grt-8, the buffer made with odb instead: each pass buffered the same compact net again,
  since the estimate keeps a net's old route until it is rerouted (seven buffers in a row),
  and then detailed placement crashed in the global router's callback (signal 11). The L
  passed with nothing buffered. Not adopted.
* grt-9, no buffer, and a driver at its largest strength named rather than failed: on the
  compact outline 140, 22, 6 and 3 drivers were sized after the repair and 7, 4 and 1 after
  antenna repair, and ``u_output/_1294_`` (now ``a21oi_4``) was named at 0.475 ns; on the L
  72 and 8, then 1. Adopted (commit d58d700).

grt-6 is the check seen to fail on a real database. The L's stage changes with the fix
(80 drivers sized after the repair and one after antenna repair on rt-19's tree), so the
L was rebuilt clean and signed off again (rt-26 below) rather than compared byte for
byte.

Sizing loads raises the slew of their drivers, which the screen does not size when they
are strong: at the end of grt-9 the worst estimate on the compact outline is 0.680 ns on
``u_aligner/net14922`` (``buf_4``, 29 loads; 0.589 ns in rt-24, which routed at 0.562 ns).

Margin of the screen
--------------------

On rt-24, each signal net's worst load slew at ss from the global-route estimate (the
stage's final netlist routed again globally with the flow's settings) was set against the
same figure on the routed database with its extracted parasitics (44,919 nets matched by
name). For the 3,037 nets over 0.4 ns routed:

=============== ===== ====== =============== =====
driver strength nets  median 90th percentile max
=============== ===== ====== =============== =====
0               24    0.956  1.140           1.205
1               579   1.058  1.226           1.506
2               650   1.072  1.212           1.391
4 and more      1,784 1.068  1.222           1.405
=============== ===== ====== =============== =====

The ratio follows the ratio of wire capacitance (correlation 0.92). The worst ratio, 1.51
on a ``nor2_1`` (``u_decoder/u_delay_buffer/_02002_``, 0.284 to 0.428 ns), sets the
highest screen that holds the limit at 0.498 ns. At 0.45 ns a net routes at 0.68 ns or less
on that ratio. ``net3977`` had a ratio of 1.17 and passed the screen only because its
buffer was removed after it.

Margin at 90 MHz
----------------

Both hand-off databases were timed at 90 MHz at ss with the sign-off's parasitics
(own sessions as ``scripts/path_report.tcl``, ``report_checks -format
full_clock_expanded``), rt-24 against rt-19. Both reproduce the path tables (+0.039 and
+0.282 ns). The two outlines are limited by different classes, and the SRAMs, the AXI pins
and the core_clk pin sit at the same coordinates on both, with clock insertion at the
SRAM clk1 pin and at the output register within 0.017 ns.

========================================================= ============= ============= ================
class, worst path (ns)                                    compact rt-24 L rt-19       same pair, C / L
========================================================= ============= ============= ================
SRAM read into the output register (``dout1[22]`` pair)   +0.039        +0.411        +0.039 / +1.100
``m_axis_tready`` to the entry count (bit 4 C, bit 5 L)   +0.061        +0.282        +0.061 / +0.531
========================================================= ============= ============= ================

The SRAM read pair loses 1.06 ns on the compact, of which 0.42 ns is ``_1294_`` itself:
its register and skid flops sit 68 um lower, so the unbuffered ``a21oi_2`` drives 188 um
and 0.043 pF instead of 75 um and 0.020 pF (0.752 against 0.443 ns rising, and 0.098 ns
more in the next two gates from the 0.841 ns slew). The rest is the repeater chain: one
repeater more over the same 1,150 um run (0.26 ns) and a buffer placed 170 um past the
driver (0.29 ns). Sized to ``a21oi_4`` in an STA session (parasitics unchanged) the pair
reads +0.265 ns. The fix above is thus also the fix of this class.

The TREADY class has the same geometry on both outlines (port, input buffer and count
within 20 um). The difference is which count bit lands on which clock leaf: the ten
``entries_left_q`` flops lie on leaves from 3.02 to 3.28 ns on both outlines, and on the
compact the bit with the longest decode (one ``nand3`` level more) sits on the earliest
leaf. Averaged over the ten bits the arrivals differ by 0.019 ns. No floorplan, pin or
placement change is justified by it, and none was made.

Clean layouts rt-25 (compact) and rt-26 (L)
-------------------------------------------

rt-25 and rt-26 are ``make signoff SIGNOFF_RECORD=1 THREADS=8`` with ``OUTLINE=compact``
and with the default ``OUTLINE=l``, each on its own clean checkout of commit d58d700 with
an empty build folder and an empty HOME, started together at 01:54 and not moved while
they ran. Both tree databases equal those of rt-24 and rt-19 byte for byte, since only the
global-route stage changed. The compact run's step runner was held for 16 minutes before
its sign-off step (after its path tables), so that no more than two sign-off runs shared
the machine's memory; no tool was paused. rt-26 took 156 minutes and rt-25 about 165.

Global route sized, after the timing repair and after antenna repair::

    rt-25  global_route: 140 / 18 / 5 / 3 / 0 drivers over 0.45 ns of slew sized up, then 6 / 3 / 1 / 0
           global_route: u_output/_1294_ (sky130_fd_sc_hd__a21oi_4) drives net3977 at 0.475 ns, at its largest strength
    rt-26  global_route: 72 / 8 / 0 drivers over 0.45 ns of slew sized up, then 1 / 0

Detailed routing ended with 0 violations on both. The sign-off runs ended::

    so-30  SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    so-31  SIGNOFF PASS valemount_des_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    so-32  SIGNOFF FAIL valemount_des_compact (not signed off): 28 passed; failed: electrical; not applicable: ...
    so-33  SIGNOFF FAIL valemount_des_compact_90 (not signed off): 28 passed; failed: electrical; not applicable: ...

so-32 and so-33 failed one item of the electrical check, the pending row itself::

    fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row valemount_des_compact*:electrical:slew/*/ss_100C_1v60: remove the row

No pin is over the slew limit at any corner in either mode, the worst at ss being
``u_lb3/u_sram_even/u_macro/addr1[3]`` at 0.690 ns (a ``buf_4`` placement buffer's net).
``net3977`` reads 0.479 ns at ss routed (own STA on the hand-off database with the ss
SPEF), against 0.841 ns in rt-24. The row was then removed from ``signoff/pending``
(commit f6565a6) and both compact configurations were judged again by the release runs on
the same layout. ``make signoff`` of rt-26 ended ``signoff: 21 passed, 0 failed``, and rt-25
every own step but its two sign-off steps passed.

================================================== ========= ========= ============= =============
figure (sign-off runs, ss unless named)            L rt-18   L rt-26   compact rt-24 compact rt-25
================================================== ========= ========= ============= =============
setup, 75 MHz, worst (SRAM read, falling edge)     +1.456    +1.413    +1.084        +1.148
setup, 90 MHz, SRAM read class                     +0.411    +0.368    +0.039        +0.103
setup, 90 MHz, ``m_axis_tready`` class             +0.282    +0.259    +0.061        +0.065
hold, func, ff                                     +0.086    +0.086    +0.082        +0.084
core_clk insertion / skew (ns)                     3.450 /   3.459 /   3.457 /       3.461 /
                                                   0.377     0.395     0.371         0.383
worst signal slew (ns)                             0.697     0.702     0.841         0.690
``net3977`` slew (ns)                              0.413     n/a       0.841         0.479
power, workload, tt, 75 MHz (mW)                   96.90     96.92     97.21         97.23
placed cells, cell area (mm2)                      46,122,   46,145,   46,317,       46,327,
                                                   0.544     0.545     0.547         0.547
================================================== ========= ========= ============= =============

The 90 MHz SRAM read figure of rt-18 is that of rt-19 (the same layout) from the margin
trace above; the L's ``net3977`` was not measured on rt-26. The screen cost 0.02 mW at tt,
23 cells on the L and 10 on the compact outline, and the L gave up 0.02 to 0.04 ns of
setup as its routing changed.

Release runs
------------

The release runs ran ``signoff run CONFIG --release`` for all four configurations on one
clean checkout of commit f6565a6 (``signoff/pending`` empty, ``runs/signoff.csv`` with the
rows of so-30 to so-33), whose build folder held rt-26's and rt-25's flow results and
hand-off views (linked, not rebuilt). All four ended ``SIGNOFF PASS``::

    so-34  SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-35  SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-36  SIGNOFF PASS valemount_des_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-37  SIGNOFF PASS valemount_des_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each record check compared 17 of 17 figures with ``runs/signoff.csv``. The L's pair ran
side by side at 4 threads each (04:38 to 05:09), then the compact pair (05:09 to 05:42).
