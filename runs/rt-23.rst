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

@RT24_RESULT@
