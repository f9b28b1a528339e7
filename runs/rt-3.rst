Clean rebuild and whole sign-off run
====================================

Run rt-3 is ``make route`` on a clean checkout of commit 759fc46, at 8 threads, with
an empty build folder. Run so-3 is ``make signoff SIGNOFF_RECORD=1`` in the same
checkout at commit 25dd199 (the flow's inputs unchanged, so its flow step found every
stage current), also at 8 threads. It wrote ``runs/signoff.csv``.

Flow
----

The flow took 63 minutes: placement 11, the clock tree 2, global route 5, detailed
route 39 and the rest a few minutes each. Global route had no overflow, and its repair
found 885 slew and 135 capacitance violations (447 buffers, 722 cells resized) and 65
hold endpoints. Detailed route went from 45,006 violations in its first pass to 0, and
to 0 again in each of two rounds after antenna repair.

Sign-off
--------

::

    SIGNOFF OPEN valemount_des (not signed off): 27 passed; open: clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

The two open checks stand in ``signoff/pending``:

============ =====================================================================
check        what missed
============ =====================================================================
electrical   7 pins over the 0.75 ns slew limit at ss (worst 0.919 ns at
             ``place15491/A``), and 4 SRAM ``dout1`` pins over the SRAM's own
             27.56 fF load limit (worst 60.0 fF at ``u_lb2/u_sram_even``)
clocks       clock-pin slew at tt of 211 ps against 150 ps on 16 of 8,713 pins
             (worst ``u_lb0/read_entry_q[0]``), in both modes
============ =====================================================================

The slow pins lie on long nets that the repair after global route saw within its
margins. The SRAM outputs drive the skid buffers of the output port across the
channel between the SRAM rows, and the antenna diodes on those nets add to their load.
The slow clock pins hang on leaf nets of the line-buffer regions, whose flops spread
across the die; the flow splits leaf nets over 0.2 ns at ss, and these stay under that
threshold at ss.

Timing with extracted parasitics (ns):

=========== ================ ================ ================
mode        ss setup / hold  tt setup / hold  ff setup / hold
=========== ================ ================ ================
func        +0.029 / +0.195  +1.657 / +0.194  +2.242 / +0.091
shift       +7.209 / +0.533  +9.949 / +0.207  +11.101 / +0.105
=========== ================ ================ ================

Power on the workload was 142.7 mW at tt (SRAMs 90.0 mW, clock 22.2 mW), and the
static drop 0.054% (0.97 mV), fed over the met5 straps. DRC, LVS, antenna and the
router's checker found nothing.

Project checks
--------------

All passed. ``scripts/clock_report.tcl`` on the hand-off SPEF (36 items in func, 8 in
shift, at each corner):

=========================================== ======== ======== ======== =======
target                                      ss       tt       ff       limit
=========================================== ======== ======== ======== =======
core_clk insertion (ns)                     3.372    1.905    1.271    3.5
core_clk skew over both legs (ns)           0.494    0.299    0.198    0.6
arrival at the regional gates (ns)          0.426    0.243    0.166    1.2
core flops behind a regional gate           99.04%   99.04%   99.04%   90%
fwd_clk insertion / skew (ns)               2.058 /  1.148 /  0.767 /  3.0 /
                                            0.065    0.040    0.028    0.5
=========================================== ======== ======== ======== =======

Trunk latency at ss (ns): region 0 1.263, 1 2.108, 2 1.913, 3 2.327, 4 1.821, 5 2.444,
6 1.671, 7 1.244, 8 1.784, SRAM branches 2.585 to 2.687, ungated 2.037. Slot latency
with the routed delays was 249.9 ns (limit 360 ns). The L was 46.6% used after
routing. The scan shift simulation passed on all eight chains of the final netlist,
and the four-state check found no unknown control output.
