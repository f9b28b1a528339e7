Compact outline: rt-22, rt-23 and the release layout rt-24
==========================================================

rt-22 (commit 6597848, stopped after the flow)
----------------------------------------------

rt-22 is ``make signoff OUTLINE=compact SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout
of commit 6597848 with an empty build folder and an empty HOME. It took the trunk
corrections that rt-20 had measured for every region, the SRAM branches included (-0.13
to -0.19 ns). Its placement equals rt-20's byte for byte. The tree step trimmed to
3.633 ns, global route ended with no overflow and its repair at +0.015 ns at 90 MHz
(rt-20: +0.144 ns), and detailed routing ended with 0 violations after 72 minutes of flow.

The trunk came out as the corrections predicted. On the routed database at ss
(extracted as ``make trunk-corrections`` does) the register regions' latest sinks lay
between 3.312 and 3.363 ns and the SRAM branches' between 3.246 and 3.379 ns::

    clock_report: core_clk insertion (ns)                 3.379   <= 3.500  PASS u_lb2/u_sram_even/u_macro/clk0
    clock_report: core_clk skew, both legs (ns)           0.383   <= 0.600  PASS earliest u_lb0/queue_words_q[15]$_DFFE_PN0P_/CLK

No pin was over the slew or capacitance limit at ss. But the SRAM branches, now as late as
the registers, took the read paths' margin, and with the regions 0.07 ns earlier the paths
into the enable flops of the regional gates lost it too. Timed at 90 MHz at ss with the
ss SPEF and without the 5% derate (a check of its own, not the sign-off command), the
worst were::

    u_gate_bank/enable_q[4]$_DFF_PN1_/D       12.71   12.74   -0.03 (VIOLATED)   from u_demux/lb_valid through u_lb2
    u_output/m_axis_tdata[36]$_DFFE_PN0P_/D   13.41   13.35    0.06 (MET)        SRAM read, falling edge

With the derate both would fail, so the run was stopped in its hand-off step. The
SRAM branches keep no allowance from then on (commit c3ea37a).

rt-23 (commit c3ea37a, stopped in global route)
-----------------------------------------------

rt-23 is the same command on a clean checkout of commit c3ea37a: the SRAM branches keep no
allowance, and drivers of strength 2 are sized up after global route. Its placement again
equals rt-20's. The tree step trimmed to 3.704 ns, the far SRAM branches setting the
target. Global route then stopped::

    met2            688642        142698           20.72%             0 /  1 /  4
    met3            539612         70666           13.10%             3 /  0 / 19
    met4            340671         18446            5.41%             0 /  1 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

Four routing cells overflowed by one track: two at the top edge of ``u_lb2/u_sram_even``
(read stubs 11, 13 and 14, one cell with no vertical track at all) and two over the upper
row's write side (``lb_data[19]`` and a repair net). None of the cells in those places
differed from rt-20's, whose global route had no overflow; the different trunk padding
elsewhere changed the router's negotiation. The L's flow keeps 10% of each layer's tracks
in reserve, which rounds a cell's single track down to none.

Two fixes were tried on rt-23's tree database by rerunning its global-route step:

============================================== ======================================== ===========
fix                                            global route                             adopted
============================================== ======================================== ===========
no reserve in the cells along each SRAM edge   resources reported seventyfold, 61       no
(``set_global_routing_region_adjustment``,     overflows
commit 14bfd39)
no reserve on the outline (commit fda6ac5)     no overflow (met1 19.5%, met2 17.5%,     yes
                                               met3 9.8%, met4 3.0% used)
============================================== ======================================== ===========

rt-24 (commit fda6ac5, the release layout of the compact outline)
-----------------------------------------------------------------

rt-24 is ``make signoff OUTLINE=compact SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout
with an empty build folder and an empty HOME, started at 21:15 UTC on commit 14bfd39. The
checkout was brought to commit fda6ac5 during placement, before the flow reached global
route, which is the only stage whose inputs differ between the two commits; every stage
ran once, in this folder, from the files of fda6ac5. Its synthesis, floorplan, placement
and tree step equal rt-23's, and its global route that of the fix trial above::

    met1            901525        175438           19.46%             0 /  0 /  0
    met2            814816        142390           17.48%             0 /  0 /  0
    met3            609084         59867            9.83%             0 /  0 /  0
    met4            403911         12211            3.02%             0 /  0 /  0

The repair after global route sized 1,033 weak drivers and ended at +0.006 ns at 90 MHz
(``m_axis_tready`` into the output port's entry count). Detailed routing took 43 minutes
and ended with 0 violations, and antenna repair found none. The flow took 68 minutes.

The hand-off views of both grades passed every check of ``make handoff``, among them the
abstract against the L's::

    check_outline: PASS valemount_des.lef moved up by 272 um: 174 met5 straps and 174 lines on the reference's, 46 PHY pins at the reference's offsets

The two sign-off runs, side by side, each failed one check::

    so-24  SIGNOFF FAIL valemount_des_compact (not signed off): 28 passed; failed: electrical
    so-25  SIGNOFF FAIL valemount_des_compact_90 (not signed off): 28 passed; failed: electrical

            fail slew/func/ss_100C_1v60: 4 pins over; worst u_output/_2001_/A 0.8414 ns (at most 0.75),
                 u_output/skid_data_q[1][54]$_DFFE_PP_/D 0.8414 ns (at most 0.75)

(the same in the shift mode). The four pins are the loads and the output of one net,
driven by ``u_output/_1294_``, an ``a21oi_2`` in the output port's channel. It is the net
that rt-20 had at 0.85 ns. The size-up after global route left its driver at strength 2,
although 1,033 other drivers were sized; at the end of rt-20's global route, after the
size-up, the net read 0.72 ns in the estimate. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``). Every own step passed: ``signoff: 19 passed, 2
failed``, the two being the sign-off runs, in 126 minutes.

================================================ ================= =================
figure (rt-24 against rt-18)                     compact           L
================================================ ================= =================
setup, func, ss, 75 / 90 MHz                     +1.084 / +0.039   +1.456 / +0.282
setup, func, tt and ff, 90 MHz                   +2.272 / +3.199   +2.399 / +3.256
hold, func, ss / tt / ff                         +0.103 / +0.196 / +0.136 / +0.153 /
                                                 +0.082            +0.086
setup / hold, shift, ss, 90 MHz                  +6.651 / +0.540   +4.908 / +0.469
core_clk insertion, ss / tt / ff                 3.457 / 1.932 /   3.450 / 1.930 /
                                                 1.300             1.294
core_clk skew, ss / tt / ff                      0.371 / 0.212 /   0.377 / 0.221 /
                                                 0.170             0.164
gate arrival at most, gated share                0.813, 98.64%     0.813, 98.64%
fwd_clk insertion / skew, ss                     2.170 / 0.076     2.162 / 0.078
test_clk port skew, shift, ss                    1.143             1.131
clock-pin slew, tt                               137 ps            128 ps
slew at ss                                       4 pins over,      none over,
                                                 0.841             0.697
slot latency, 75 / 90 MHz                        250.2 / 242.1     250.8 / 242.7
power, tt, workload, 75 / 90 MHz (sign-off)      97.21 / 99.31     96.90 / 98.94
IR drop, worst rail                              0.040%            0.040%
cell area, wire length                           546,698 um2,      544,400 um2,
                                                 2,749,500 um      2,718,500 um
utilization at floorplan / routed                51.9% / 53.8%     45.0% / 46.7%
================================================ ================= =================

By path class the worst setup paths at 90 MHz are those of the L: the SRAM read from the
falling edge into the output register (+0.039 ns, typical-only view; +0.447 ns on the L)
and ``m_axis_tready`` into the output port's entry count (+0.061 ns; +0.282 ns on the L).
The SRAM branches stay earlier than the register regions (SRAM clock pins at 3.144 to
3.325 ns, the register regions' latest sinks at 3.378 to 3.457 ns), and the read paths still
have 0.41 ns less than on the L; that difference was not traced further.

Estimated against routed latest sinks of rt-24
----------------------------------------------

With the corrections measured on rt-20, the register regions' latest sinks lay between
3.378 and 3.457 ns at ss (rt-20: 3.111 to 3.443 ns), region 2 setting the insertion. The
corrections are kept as measured on rt-20: a second measurement on rt-24 was not made
into a third layout.

Release runs
------------

The release runs ran ``signoff run CONFIG --release`` for all four configurations on one
clean checkout of commit d10f4fb, whose build folder held rt-19's L and rt-24's compact
layout (linked, not rebuilt). The L's pair ran side by side at 3 threads each, and the
compact pair at 4 threads each after it, once a first start of all four together had run
short of memory (that start of the compact pair was stopped and is not counted)::

    so-26  SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-27  SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-28  SIGNOFF FAIL valemount_des_compact (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults
    so-29  SIGNOFF FAIL valemount_des_compact_90 (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Each record check compared 17 of 17 figures with ``runs/signoff.csv``. The compact
configurations fail the release bars, since the slew item is open.

