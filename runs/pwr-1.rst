Power run pwr-1 on the layout of rt-7
=====================================

Run pwr-1 is ``make power-report THREADS=4`` on the release 1.1 views of rt-7: the final
netlist ``6_final.v``, the hand-off database and the hand-off SPEF of each corner. It is the
reference for later revisions of the clock gating. The SRAM has a typical Liberty view
only, and the same view is used at all three corners, so every SRAM figure below is an
estimate.

What was run
------------

Both activities come from Verilator on the final netlist with the PDK's functional cell
models and a clock-to-output of one unit on the flops:

* workload: the locked bench's run ``+test=workload +seed=1`` through a wrapper top
  (``tests/power/workload_tb.sv``) that only starts the dump. The window is the whole run,
  0 to 231.072 us, reset and configuration included.
* idle: ``tests/power/idle_tb.sv``. The bench releases every reset, writes CLOCK_GATE
  0x1FF and reads back CLOCK_GATE 0x1FF and CONFIG 0xF, as the workload run leaves them. It
  then waits 2 us, and dumps for 25 us with TREADY high, no forward word and every clock
  running at the periods of seed 1. The window runs from 3.537 us to 28.537 us.

Power was analysed in OpenROAD at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in mode
func, with propagated clocks. The run took 170 s with both simulations already built. The
first run built the idle simulation in 346 s and took 8 minutes in all. A run from an empty
``build/power`` was not timed, but it builds both simulations in parallel with two jobs
each.

::

    power_report: workload +test=workload +seed=1 passed: 11 progress lines, FIGURE drain_cycles 480
    power_report: idle passed: IDLE PASS window 25000 ns from 3537.3 ns
    power_report: build/power/sim/workload.saif: 275996 nets over 231.072 us, 0 unknown or floating for over 1% of it
    power_report: build/power/sim/idle.saif: 275996 nets over 25.000 us, 0 unknown or floating for over 1% of it
    power_report: tt_025C_1v80: groups: sram 8, clock 1430, sequential 8713, combinational 35737 logic instances, 470887 physical, 1270 clock nets
    power_report: tt_025C_1v80: workload: 160899 of 161218 pins annotated, 0.20% not
    power_report: tt_025C_1v80: workload: 75.316 mW of Liberty power, 139.316 mW with 8 SRAMs at 8.0 mW (SRAM figures are estimates)
    power_report: tt_025C_1v80: idle: 6.165 mW of Liberty power, 70.165 mW with 8 SRAMs at 8.0 mW (SRAM figures are estimates)
    power_report: PASS tables in build/power after 170 s

Power by group
--------------

The clock network is every cell on a clock net path: tree buffers and inverters, the
regional gates, the root muxes, the trunk and the padding loads. The SRAM constant is the
8 mW per macro that the sign-off command adds. Fill, tap and decap cells are booked as
combinational (under 0.001 mW). Figures are in mW.

================  ======== ======== ======== ======== ======== ========
group             workload workload workload idle     idle     idle
                  ss       tt       ff       ss       tt       ff
================  ======== ======== ======== ======== ======== ========
SRAM (estimate)   25.94    25.94    25.94    0.14     0.14     0.14
SRAM constant     64.00    64.00    64.00    64.00    64.00    64.00
clock network     15.94    19.50    22.23    2.42     2.93     3.34
sequential        17.16    22.61    26.08    2.49     3.08     3.55
combinational     6.13     7.26     7.98     0.14     0.01     0.01
total             129.17   139.32   146.23   69.19    70.16    71.04
================  ======== ======== ======== ======== ======== ========

Power by unit
-------------

Liberty power of the cells under each top-level instance, without the SRAM constant. The
top level holds the clock trunk and tree cells. Line buffer figures contain their SRAMs and
are estimates.

==============  ======== ======== ======== ======== ======== ========
unit            workload workload workload idle     idle     idle
                ss       tt       ff       ss       tt       ff
==============  ======== ======== ======== ======== ======== ========
top level       18.206   22.183   25.165   2.409    2.884    3.281
u_decoder       9.391    12.573   14.482   0.098    0.004    0.004
u_lb3           7.367    7.534    7.621    0.043    0.036    0.036
u_lb2           7.184    7.347    7.433    0.043    0.036    0.036
u_lb0           6.724    6.787    6.837    0.041    0.036    0.036
u_lb1           6.720    6.782    6.831    0.041    0.036    0.036
u_counters      2.773    3.423    3.937    0.038    0.008    0.010
u_fwd_fifo      1.953    2.590    2.974    1.319    1.778    2.052
u_aligner       1.154    1.410    1.578    0.388    0.474    0.545
u_demux         0.977    1.196    1.360    0.008    0.001    0.001
u_cmd_queue     0.814    1.038    1.200    0.055    0.001    0.001
u_resp_fifo     0.671    0.899    1.039    0.058    0.064    0.073
u_output        0.486    0.607    0.683    0.014    0.001    0.001
u_ahb           0.356    0.453    0.521    0.347    0.442    0.508
u_framer        0.110    0.141    0.163    0.096    0.124    0.144
u_gate_bank     0.081    0.100    0.121    0.037    0.046    0.054
u_gpio          0.077    0.094    0.108    0.069    0.085    0.098
u_clock_reset   0.066    0.082    0.094    0.066    0.082    0.094
u_slot          0.042    0.053    0.061    0.013    0.014    0.016
u_config        0.011    0.013    0.015    0.006    0.007    0.008
u_cmd_receiver  0.007    0.008    0.009    0.006    0.007    0.008
==============  ======== ======== ======== ======== ======== ========

In idle, the forward FIFO (1.78 mW at tt) and the aligner (0.47 mW) are the largest units
after the clock trunk, because the fwd_clk side has no regional gate and the aligner keeps
hunting for a marker.

SRAM ports and regional gates
-----------------------------

A port is selected in a cycle when its csb is low. Its clock share is the number of rising
edges at its clock pin over the core_clk cycles, and a gate's open share is the number of
GCLK pulses over the core_clk cycles. Every port of one line buffer gave the same figures, so
the table gives one row per line buffer (``u_lbN/u_sram_even/u_macro`` and
``u_lbN/u_sram_odd/u_macro``, write on clk0 and read on clk1).

==================  ============  ===========  ============  ===========
SRAM ports          workload      workload     idle          idle
                    selected      clock        selected      clock
==================  ============  ===========  ============  ===========
u_lb0, 4 ports      0.0831        0.7732       0.0000        0.0000
u_lb1, 4 ports      0.0831        0.7733       0.0000        0.0000
u_lb2, 4 ports      0.0831        0.7733       0.0000        0.0000
u_lb3, 4 ports      0.0831        0.7942       0.0000        0.0000
==================  ============  ===========  ============  ===========

==========================  ============  ============
regional gate               workload      idle
==========================  ============  ============
u_gate_bank/u_gate0/u_cell  0.8584        0.0000
u_gate_bank/u_gate1/u_cell  0.8585        0.0000
u_gate_bank/u_gate2/u_cell  0.7732        0.0000
u_gate_bank/u_gate3/u_cell  0.7733        0.0000
u_gate_bank/u_gate4/u_cell  0.7733        0.0000
u_gate_bank/u_gate5/u_cell  0.7942        0.0000
u_gate_bank/u_gate6/u_cell  0.3416        0.0000
u_gate_bank/u_gate7/u_cell  0.1331        0.0000
u_gate_bank/u_gate8/u_cell  0.8837        0.0000
==========================  ============  ============

In rt-7 each SRAM clock follows its line buffer's regional gate, so in the workload the
macro clocks run in about 77% of the cycles although each port is selected in 8.3% of them.
Of the 25.94 mW of SRAM Liberty power, 25.80 mW is internal power.

Comparison with so-7
--------------------

At tt on the workload, pwr-1 gives 139.32 mW against 140.0 mW in so-7, which is 0.68 mW
(0.5%) lower. The SRAMs (25.94 against 25.96 mW of Liberty power) and the sequential cells
(22.61 against 22.61 mW) agree. The clock network is 0.10 mW higher (19.50 against 19.39
mW), most likely because the groups are drawn differently (padding loads and root muxes
count as clock network here). The combinational cells account for the rest, 7.26 against
8.03 mW. pwr-1 takes its activity from the PDK's zero-delay functional models, and the
likely cause is that the sign-off command's own simulation sees more glitches. This was not
traced pin by pin. Both figures use the same SRAM constant of 64.0 mW.

Not checked
-----------

* 319 of 161,218 pins (0.20%) have no activity from the dump and take the tool's default.
  The limit of the script is 2%.
* The SRAM figures rest on the typical view at every corner, so the ss and ff SRAM figures
  are the tt figure.
* The workload window includes reset and configuration (about 1.4 us of 231 us).
