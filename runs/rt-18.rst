Release 1.3 layout: the clean run rt-17 and run rt-18
=====================================================

rt-17 (commit 3ebbcb4, fully clean, not signed off)
---------------------------------------------------

rt-17 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of commit
3ebbcb4 with an empty build folder and an empty HOME. Its flow inputs differ from those of
rt-16's third attempt only in an exception that matches no path, and it built the same
layout: global route ended with the same figures (+0.104 ns after repair, 535 weak drivers
sized, the same SRAM branch arrivals) and the sign-off command read the same cell counts
and slacks. The flow took 70 minutes, the hand-off views of both grades 21 minutes, and
each sign-off run about 22 minutes. Its two sign-off runs ended::

    so-12  SIGNOFF FAIL valemount_des (not signed off): 28 passed; failed: rtl
    so-13  SIGNOFF FAIL valemount_des_90 (not signed off): 28 passed; failed: rtl

with the one failing item::

    fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously

In release 1.2 the core synchronizer took ``hresetn`` on its D pin, so some register took
it synchronously. Release 1.3 feeds that synchronizer from ``hresetn_hclk_q``, which
``hresetn`` clears, and every register that ``hresetn`` reaches is now cleared
asynchronously. The design files now say so (``"sync": false``, commit 6fd06c0); with that
change ``signoff run signoff/valemount_des.toml --only rtl,crossings`` on rt-17's build
passed both checks (rtl 6 of 6, crossings 19 of 19). Every other check of both runs passed.
At 90 MHz the functional setup slack was +0.149 ns at ss (``m_axis_tready`` into the output
port's entry count), +2.329 ns at tt and +3.217 ns at ff; hold +0.087 ns at ff. The
workload power at tt was 96.98 mW at 75 MHz (goal 98.0 mW) and 99.03 mW at 90 MHz.

The clock report failed the insertion, as rt-16 had shown on the same layout::

    clock_report: core_clk insertion (ns)                 3.618   <= 3.500  FAIL u_lb0/queue_words_q[10]$_DFFE_PN0P_/CLK

at ss (2.028 ns at tt and 1.348 ns at ff passed). ``make signoff``
ended ``signoff: 17 passed, 3 failed`` (``signoff_75``, ``signoff_90``,
``clock_func_ss_100C_1v60``) after 140 minutes. The fix of commit bcdd506
(``runs/rt-16.rst``) changes the tree step, so it needs a new layout from that step on.

rt-18 (commit 6fd06c0, the release layout)
------------------------------------------

rt-18 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout with an empty
HOME. Its build folder started with the synthesis, floorplan and placement of rt-17, whose
inputs to those stages are the same (the stamps are content-based), so the flow ran from
the tree step, on commit bcdd506. That first invocation was stopped in its hand-off step
once so-12 had shown the rtl fail; the checkout was brought to commit 6fd06c0 (the design
files only) and ``make signoff SIGNOFF_RECORD=1 THREADS=8`` was started again in the same
folder, where it found the layout up to date and ran every step after the flow. A fully
clean rebuild of the release commit, with no stage reused, was not run: rt-17 is the clean
run of these synthesis and placement inputs.

The tree step trimmed to 3.750 ns (3.841 ns in rt-16), with region 2 at 3.599 ns plus its
0.16 ns allowance::

    clock_trunk: trim round 0, target 3.750 ns, changes 0 7 1 6 2 2 3 10 4 8 5 8 7 4 8 6 ...
    clock_trunk: enable flops 0.884 ns at the root, 2 delay cells of 1.061 ns, now 2.865 ns against 2.977 ns

Global route ended with no overflow and the repair after it at +0.095 ns (setup) and
+0.120 ns (hold), detailed route with 0 violations. The clock report on the routed layout
at ss::

    clock_report: core_clk insertion (ns)                 3.450   <= 3.500  PASS u_output/entries_left_q[4]$_DFFE_PN0P_/CLK
    clock_report: core_clk skew, both legs (ns)           0.377   <= 0.600  PASS earliest u_lb0/ev_overflow$_DFF_PN0_/CLK
    clock_report: trunk latency, region 2 (ns)            1.793             INFO sinks 3.073 to 3.356, 112 pins

Region 2's latest sink came to 3.356 ns (3.618 ns in rt-16), and the latest sink of the
block is now region 6's, at 3.450 ns.

The run ended ``signoff: 20 passed, 0 failed`` (flow up to date, hand-off views of both
grades 18 minutes, so-14 24 minutes, so-15 23 minutes, the power reports beside them),
with the sign-off runs::

    so-14  SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    so-15  SIGNOFF PASS valemount_des_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both reports name the same GDS and database (``same_layout``), and ``runs/signoff.csv``
holds the figures of both. The main figures (timing at ss, tt and ff, ns):

=================================  =====================  =====================
figure                             75 MHz (so-14)         90 MHz (so-15)
=================================  =====================  =====================
func setup ss / tt / ff            +1.456/+3.483/+4.371   +0.282/+2.399/+3.256
func hold ss / tt / ff             +0.136/+0.153/+0.086   +0.136/+0.153/+0.086
shift setup ss / tt / ff           +7.130/+9.956/+11.159  +4.908/+7.734/+8.937
shift hold ss / tt / ff            +0.469/+0.174/+0.086   +0.469/+0.174/+0.086
power, workload at tt              96.90 mW (goal 98.0)   98.94 mW
slot latency, routed               250.8 ns               242.7 ns
bench drain / slot latency         480 cycles / 230.9 ns  480 cycles / 227.8 ns
excepted endpoints                 24,500                 24,500
=================================  =====================  =====================

Clock figures of the layout (own clock report): core_clk insertion 3.450/1.930/1.294 ns and
skew 0.377/0.221/0.164 ns at ss/tt/ff, 17 gates clocked within 0.813 ns, 98.64% of core
flops gated, fwd_clk 2.162/0.078 ns, clock-pin slew at tt 128 ps, test_clk port skew in
shift 1.131 ns at ss. Signal slew worst 0.697 ns (an SRAM address pin), SRAM dout1 load
6.98 fF at tt, IR drop 0.040%, 46,122 cells and 0.544 mm2 of standard cells, 46.7% of the
L routed.

The worst setup path at ss is an SRAM read at 75 MHz (+1.456 ns, typical-only view) and
TREADY into the output port at 90 MHz::

       0.282   3.384   3.023  core_clk     m_axis_tready -> u_output/entries_left_q[5]$_DFFE_PN0P_/D  [clock skew 3.02 ns]

The line buffers' enable term, worst at 90 MHz before, keeps +0.404 ns (``u_demux/lb_valid``
to ``u_gate_bank/enable_q[4]``, class report).

The worst hold path at ff is +0.086 ns (a scan hop into ``u_config/channel_enable[0]``).
By class at ss, the 90 MHz grade went from -1.929 ns and 79 endpoints under 0 on rt-15
to +0.282 ns and none under 0 here (the table of the README).

Power runs pwr-4 (75 MHz) and pwr-5 (90 MHz), ``make power-report`` in ``make signoff``,
read 96.67 and 98.71 mW on the workload at tt and 70.39 and 70.63 mW at idle; by group and
unit in the README and the integration guide.

The release runs so-16 and so-17, ``signoff run signoff/valemount_des.toml --release -j 7
--out build/signoff/release`` and the same for ``signoff/valemount_des_90.toml`` (``--out
build/signoff/release_90``), side by side on the same checkout once ``runs/signoff.csv``
had been written, ended after 22 minutes::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the record check 17 of 17 in each.

What was not run: a fully clean rebuild of commit 6fd06c0; the gate probes on the
netlists (as in release 1.2).
