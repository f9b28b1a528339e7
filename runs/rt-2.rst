Routed layout with the shorter trunk
====================================

Run rt-2 is ``make route`` on a clean checkout: synthesis to placement from commit
f2d5bbf, the clock tree from commit 50ae674 (the same inputs but for a fix to the
names of twice-split leaf clones) and routing from commit 7ef552a, 8 threads. Run
so-2 is ``make signoff`` on its layout with ``SIGNOFF_REUSE_LAYOUT=1`` at commit
759fc46, 6 threads.

Global route
------------

With the platform's 20% of each layer held in reserve, the first global route left
14 routing cells over capacity by one track, on the top edges of both SRAM rows and in
the output port's channel, at 14.4% usage overall:

::

    met2            799183        143964           18.01%             0 /  1 /  8
    met3            606057         66633           10.99%             1 /  0 /  4
    met4            374332         18793            5.02%             0 /  1 /  2
    [ERROR GRT-0116] Global routing finished with congestion.

Letting global route finish with them did not help, since the incremental route after
the repair stops on the same error (one cell over, in the output channel, after 697
repair buffers). With 10% in reserve (``flow/global_route.tcl``) global route had no
overflow. The repair after it, with its new margins, found 886 slew and 135
capacitance violations (447 buffers, 723 cells resized) and 65 hold endpoints, and
antenna repair converged after 168 jumpers and 459 diodes.

The same repair reported one setup miss that it could not mend:

::

    Startpoint: scan_in[0] (input port clocked by core_clk)
    Endpoint: u_ahb/index_q[2]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by hclk)
      10.000   13.394 v input external delay
             -1.256   slack (VIOLATED)

The tester's 10 ns budget on ``scan_in``, counted from core_clk's mean arrival, cannot
meet the 13.333 ns bound of a crossing into a chain head of another domain. Since the
scan ports carry nothing in the functional mode, they now take a nominal 2 ns budget
there (commit 759fc46); the tester's budget stays with the shift mode.

Detailed route took 39 minutes: 45,008 violations in the first pass, then 24,221,
21,905, 3,816, 567 and down to 0, and again to 0 after the antenna repair.

Sign-off run so-2
-----------------

Every check passed but these (the pending rows of that commit were still the old
ones, so the verdict was FAIL):

============ =====================================================================
check        what missed
============ =====================================================================
slack        shift mode: recovery from the reset pins, -6.515 ns at ss, because
             the shift constraints gave them the tester's 10 ns input delay under
             a 13.333 ns bound. They are now bounded like asynchronous inputs.
clocks       clock-pin slew at tt 216.5 ps on 16 of 8,713 pins (limit 150 ps)
electrical   slew over 0.75 ns on 21 pins (worst 0.921 ns), SRAM ``dout1`` loads
             over 27.56 fF on 3 pins (worst 63.0 fF)
record       no ``runs/signoff.csv`` yet
============ =====================================================================

Functional setup slack was +0.020 ns at ss, +1.658 at tt and +2.242 at ff; hold
+0.199, +0.182 and +0.091 ns. Shift hold was +0.528, +0.202 and +0.105 ns. gatesim,
equiv, rtl, structure, crossings, power (142.7 mW) and ir (0.054%) passed, and so did
DRC, LVS, antenna and routing.

The project's checks all passed. The clock report at ss on the routed parasitics:

::

    clock_report: core_clk insertion (ns)                 3.394   <= 3.500  PASS u_lb1/read_entry_q[0]$_DFFE_PN0P_/CLK
    clock_report: core_clk skew, both legs (ns)           0.509   <= 0.600  PASS earliest u_output/m_axis_tdata[32]$_DFFE_PN0P_/CLK
    clock_report: fwd_clk insertion (ns)                  2.056   <= 3.000  PASS 728 sinks

It first reported 2.680 ns of skew, because a hold delay cell on one enable path hid
that flop's role from the report; the report now traces through such cells. Slot
latency with the routed delays was 249.95 ns, and the L was 46.6% used after routing.
