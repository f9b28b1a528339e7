Release 1.2 layout: attempts rt-10 to rt-14 and run rt-15
=========================================================

Each run is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of its commit
with an empty build folder and an empty HOME, except where rt-15 says otherwise. rt-10 to
rt-14 were stopped as soon as a report showed that they would miss a clock target or
stop, and each fix went into the next.

rt-10 (commit 585d6ab, stopped in detailed route)
-------------------------------------------------

rt-10 has the bank allowance and the line-buffer terms of ``runs/rt-8.rst``. Its tree step
trimmed every region to 3.753 ns at placement parasitics, but three banks had trunks of one
stage and stayed early::

    clock_trunk: trimmed region 10       0 padding cells, latest sink 3.539 ns
    clock_trunk: trimmed region 13       0 padding cells, latest sink 3.599 ns
    clock_trunk: trimmed region 14       0 padding cells, latest sink 3.573 ns

(these figures include the 0.25 ns allowance). Padding loads a stage's input and never a
gate's output, so a trunk of one stage has nowhere to take it. The clock report on the
global-route database then read::

    clock_report: core_clk insertion (ns)                 3.718   <= 3.500  FAIL u_lb0/u_sram_even/u_macro/clk0
    clock_report: core_clk skew, both legs (ns)           0.674   <= 0.600  FAIL earliest u_decoder/u_delay_buffer/g_entry[16]...

The skew came from the early banks (3.044 ns). The insertion came from one SRAM branch:
the net from ``clock_sram_2_1`` to the two port gates of ``u_lb0/u_sram_even`` had 0.323 pF
of wire after global route, against 0.206 pF for its twin ``clock_sram_2_0_out`` and 0.228
pF in rt-8, and the buffer's output slew was 0.512 ns against 0.336 ns. In rt-8 the SRAM
pins routed 0.20 to 0.25 ns earlier than at global route, which would have put that pin at
about 3.50 ns. The run was stopped in detailed route.

rt-11 (commit 4e7bffc, stopped in the tree step)
------------------------------------------------

Every trunk was given two stages at least. The tree step stopped at once::

    Error: cts.tcl, 6 clock_trunk: no stage point at 735.0 505.0 with 2 stages left

The SRAM branch of region 3 has no point at exactly half its length with a clean path to
the bank, and it had been built with one stage and then three.

rt-12 (commit 72ac545, stopped in placement)
--------------------------------------------

A trunk of one stage took a second stage only where a point exists. The same tree step on
rt-10's placement (cts-4g) showed that a bank with two stages and no padding then set the
trim target, 3.816 ns against 3.753 ns, which would raise the insertion of every region by
0.06 ns. rt-12 was stopped in placement.

rt-13 (commit cb9dc0a, stopped in placement)
--------------------------------------------

A trunk of one stage takes its trim padding on the tap net beside its stage, once the tree
is built. Before the tree is built the tap net still drives the sinks, so the trunk passes
leave it alone. rt-13 was stopped in placement when the SRAM branch of rt-10 was read: the
fix for it had to go into the same run.

rt-14 (commit e153204, stopped in global route)
-----------------------------------------------

After global route and before the repair, an SRAM branch whose latest clock pin comes
after the latest register clock pin gives up trunk padding, about 0.02 ns a cell at ss,
until it would not (``flow/global_route.tcl``). The tree step and global route of this
commit on rt-10's placement (cts-4h) trimmed the banks of one stage with padding on their
tap nets, beside their stages in the gate bank (6, 4 and 5 cells), and the SRAM check
found every SRAM pin in time::

    global_route: SRAM branch 2 latest pin 4.511 ns, latest register 4.642 ns, 0 of 8 padding cells taken off

But antenna repair then stopped global route::

    [INFO GRT-0015] Inserted 190 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 15 padding inverters sit in the gate bank, where all 22 trunks leave on met3 and met4
with twice the width and spacing. rt-14 was stopped in global route before it reached
the same error.

rt-15 (commit 99a9725)
----------------------

A trunk of one stage takes a second stage where the free space has a point for it, and
the banks never set the trunk's or the trim's target, since their allowance is a margin.
The tap-net padding is gone. To save the 13 minutes of synthesis and placement, rt-15 took
the synthesis, floorplan and placement of rt-14 (a clean checkout of e153204, whose inputs
to those stages are the same as 99a9725's): the flow's stamps hold the content of each
stage's inputs, so a clean rebuild repeats them, and the flow ran from the tree step. The
tree step trimmed every region but the banks to 3.753 ns at placement parasitics, as in
rt-10, and the three banks that now have two stages came at 3.505 to 3.566 ns without
their allowance::

    clock_trunk: trim round 0, target 3.753 ns, ...
    clock_trunk: trimmed region 13       0 padding cells, latest sink 3.816 ns

The flow took 66 minutes from the tree step (3,953 s; detailed route ended at 0
violations, and at 0 again after antenna repair), the hand-off views 13, the sign-off
command 23 (so-10) and ``make signoff`` 106 in all. The check of SRAM branches after global
route found every SRAM clock pin in time and took no padding off::

    global_route: SRAM branch 2 latest pin 4.249 ns, latest register 4.380 ns, 0 of 8 padding cells taken off

so-10 ended::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make signoff`` ``signoff: 15 passed, 0 failed`` (hand-off views and their checks,
paths, the sign-off command, the power report, the clock report at three corners in both
modes, floorplan, slot latency, scan shift, four-state check). It wrote
``runs/signoff.csv``. The power goal of 98.0 mW in ``signoff/valemount_des.toml`` passed
(``goal power_mw pass 96.632 (at most 98)``).

=============================  ====================  ====================  ====================
figure                         so-7 (rt-7, 1.1)      so-9 (rt-8)           so-10 (rt-15, 1.2)
=============================  ====================  ====================  ====================
core_clk insertion ss/tt/ff    3.397/1.902/1.274     3.641 (ss, failed)    3.447/1.931/1.293
core_clk skew ss/tt/ff         0.503/0.292/0.199     0.729 (ss, failed)    0.415/0.242/0.164
regional gate arrival, ss      0.426 (9 gates)       0.812 (17 gates)      0.810 (17 gates)
test_clk port skew, shift, ss  1.055                 1.167                 1.060
clock-pin slew at tt           131 ps                139 ps                126 ps
worst signal slew at ss        0.602                 0.702                 0.678
worst dout1 load at ss         13.68 fF              13.40 fF              13.80 fF
func setup ss / tt / ff        +0.246/+1.949/+2.434  +0.719/+1.938/+2.425  +0.227/+1.784/+2.330
func hold ss / tt / ff         +0.179/+0.123/+0.071  +0.193/+0.121/+0.046  +0.156/+0.112/+0.073
shift setup ss                 +7.139                +6.875                +6.686
power (tt, workload)           140.0 mW              99.3 mW               96.6 mW
clock network power            19.4 mW               11.6 mW               9.9 mW
placed cells / cell area       45,880 / 0.538 mm2    46,151 / 0.542 mm2    46,222 / 0.543 mm2
slot latency, routed           250.4 ns              251.1 ns              250.8 ns
excepted endpoints             24,462                24,486                24,484
=============================  ====================  ====================  ====================

All figures in ns unless marked. The SRAMs have a typical Liberty view only, so the SRAM
path figures and the power are estimates. The worst functional setup path at ss is now the
line buffers' new enable term, from the demux's channel register across the block to an
enable flop of the gate bank::

       0.227   8.415  -2.745  core_clk     u_demux/lb_channel[1]$_DFFE_PN0P_/Q -> u_gate_bank/enable_q[4]$_DFF_PN1_/D  [13 repeaters 4.76 ns]

Power run pwr-3 (``make power-report``, a step of ``make signoff``) on the same views,
against pwr-1 on release 1.1. The SRAM figures are estimates, from the typical view at
every corner.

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

The units at tt (mW, Liberty power without the SRAM constant):

================  ===============  ===============  ===============  ===============
unit, mW          workload tt 1.1  workload tt 1.2  idle tt 1.1      idle tt 1.2    
================  ===============  ===============  ===============  ===============
top level         22.183           12.626           2.884            2.970          
u_decoder         12.573           5.574            0.004            0.004          
u_fwd_fifo        2.590            2.576            1.778            1.778          
u_lb2             7.347            1.472            0.036            0.036          
u_lb3             7.534            1.435            0.036            0.036          
u_aligner         1.410            1.372            0.474            0.474          
u_demux           1.196            1.198            0.001            0.001          
u_lb0             6.787            1.072            0.036            0.036          
u_cmd_queue       1.038            1.038            0.001            0.001          
u_resp_fifo       0.899            0.899            0.064            0.064          
u_lb1             6.782            0.877            0.036            0.036          
u_output          0.607            0.589            0.001            0.001          
u_ahb             0.453            0.455            0.442            0.442          
u_counters        3.423            0.205            0.008            0.090          
u_framer          0.141            0.141            0.124            0.124          
u_gate_bank       0.100            0.128            0.046            0.088          
u_gpio            0.094            0.094            0.085            0.085          
u_clock_reset     0.082            0.088            0.082            0.088          
u_slot            0.053            0.053            0.014            0.014          
u_config          0.013            0.013            0.007            0.007          
u_cmd_receiver    0.008            0.008            0.007            0.007          
================  ===============  ===============  ===============  ===============

Shares of core_clk cycles in the workload (pwr-3): each SRAM port is selected in 8.31% of
the cycles and its clock now rises in exactly those (77.3 to 79.4% in pwr-1). Gates 0 and
1 run in 85.8%, gates 2 to 5 (line buffers) in 25.6% (77.3 to 79.4%), gate 6 in 34.2%,
gate 7 in 13.3%, gate 8 (counters) in 3.0% (88.4%), and the banks (gates 9 to 16) in 5.3
to 11.0%. At idle every gate stays closed, as in pwr-1. Idle power rose by 0.2 mW at tt
(70.16 to 70.38 mW): the eight bank gates and their buffer are clocked from the root.

What was not checked: the clock gate probes ran on the RTL only (``doc/verification.rst``);
the netlists' gates are covered by so-10's gatesim (22 of 22 runs on both netlists).

The release run so-11, ``signoff run signoff/valemount_des.toml --release -j 6 --out
build/signoff/release`` on the same checkout and layout, ended::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults

its record check comparing every figure with ``runs/signoff.csv`` of so-10 (17 of 17).
