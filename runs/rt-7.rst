Clean rebuild rt-7 and sign-off run so-7: SIGNOFF PASS
======================================================

Run rt-7 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of commit
ab2e5ca with an empty build folder: the flow from RTL to GDS (rt-7), the hand-off views and
their checks, ``make paths``, the whole sign-off run so-7 and the project's own scripts. The
flow has the fixes of ``runs/rt-6.rst``. so-7 wrote ``runs/signoff.csv``.

A first attempt at commit b493513 (rt-7a in the table of runs) stopped after 20 minutes in
antenna repair after global route (ODB-0373, a diode on a held SRAM read stub, see
``runs/rt-6.rst``); commit ab2e5ca fixed it and the run started again from an empty build
folder.

Flow
----

The flow took 67 minutes (4,039 s) and ``make signoff`` 103 minutes in all. The placed
database is that of rt-5 (same inputs). The tree step trimmed every region to 3.70 ns at
placement parasitics; global route had no overflow, sized up 517 weak drivers and released
263 held nets after its repair; detailed route ended at 0 violations, and at 0 again after
antenna repair.

Sign-off
--------

::

    SIGNOFF PASS valemount_des: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The project's own steps ended ``signoff: 14 passed, 0 failed`` (hand-off views and every
hand-off check, paths, the sign-off command, the clock report at three corners in both
modes, floorplan, slot latency, scan shift, four-state check).

=============================  ====================  ====================  ====================
figure                         so-4 (rt-5)           so-6 (rt-6)           so-7 (rt-7)
=============================  ====================  ====================  ====================
verdict                        OPEN                  FAIL (pending row)    PASS
worst signal slew at ss        0.794 ns (2 over)     0.587 ns              0.602 ns
worst dout1 load at ss         under 27.56 fF        14.38 fF              13.68 fF
clock-pin slew at tt           140 ps                222 ps (14 over)      131 ps
test_clk port skew, shift, ss  1.717 ns (36 over)    1.149 ns              1.055 ns
core_clk insertion ss/tt/ff    3.506/1.980/1.309     3.356/1.888/1.261     3.397/1.902/1.274
core_clk skew ss/tt/ff         0.604/0.364/0.234     0.529/0.309/0.202     0.503/0.292/0.199
fwd_clk insertion / skew, ss   2.073 / 0.072         -                     2.145 / 0.081
func setup ss / tt / ff        +0.169/+1.937/+2.424  +0.356/+1.925/+2.418  +0.246/+1.949/+2.434
func hold ss / tt / ff         +0.249/+0.184/+0.092  +0.233/+0.165/+0.077  +0.179/+0.123/+0.071
shift setup ss                 +7.443                +7.384                +7.139
shift hold ss / tt / ff        +0.539/+0.227/+0.105  +0.468/+0.165/+0.077  +0.433/+0.180/+0.100
power (tt, workload)           142.9 mW              142.9 mW              140.0 mW
clock network power            22.3 mW               22.3 mW               19.4 mW
placed cells / cell area       46,485 / 0.543 mm2    46,361 / 0.544 mm2    45,880 / 0.538 mm2
slot latency, routed           250.0 ns              -                     250.4 ns
=============================  ====================  ====================  ====================

All figures in ns unless marked; "-" is a figure that run did not give. The SRAMs have a
typical Liberty view only, so the SRAM path figures and the power are estimates.

Worst paths (so-7, ``make paths``)
----------------------------------

::

    func, ss, setup
       0.246   1.710  -8.605  bc_clk       scan_lockup_7_0/Q -> u_clock_reset/u_core_reset_in_bc/capture_q$_DFF_PN0_/SCD  [6 repeaters 1.64 ns]
       0.733   0.340   2.948  path delay   hresetn -> u_clock_reset/u_hresetn_in_core/capture_q$_DFF_PN0_/D  [clock skew 2.95 ns]
       1.053   1.120 -20.001  fwd_clk      scan_lockup_7_1/Q -> u_fwd_fifo/storage_q[5][29]$_DFFE_PP_/SCD  [4 repeaters 1.07 ns]
       1.659   4.294   3.100  core_clk     m_axis_tready -> u_output/final_entry_q$_DFFE_PN0P_/D  [clock skew 3.10 ns]
    shift, ss, setup
       7.139   6.438   3.318  path delay   core_rst_n -> u_lb2/read_entry_q[5]$_DFFE_PN0P_/RESET_B  [13 repeaters 5.28 ns]
    func, ff, hold
       0.071   0.303   0.192  asynchronous u_clock_reset/u_core_reset_sync/stable_q$_DFF_PN0_/Q -> u_resp_fifo/write_binary_q[0]$_DFFE_PN0P_/RESET_B  [clock skew 0.19 ns]
    shift, ff, hold
       0.100   0.000   0.209  test_clk     u_resp_fifo/u_read_pointer_sync/q[3]$_DFF_PN0_/Q -> u_resp_fifo/write_gray_q[0]$_DFFE_PN0P_/SCD  [clock skew 0.21 ns]

The worst functional setup path is still a lockup-latch scan hop, which carries nothing in
the functional mode; the full tables are ``build/paths/worst_paths.txt`` of the run.

Closure classes, from rt-4 onwards
----------------------------------

1. SRAM read-port load: closed (so-7: 13.68 fF worst against 27.56 fF).
2. Signal slew: closed (so-7: 0.602 ns worst at ss, none over 0.75 ns), by sizing weak
   drivers after global route (rt-6).
3. Clock-pin slew at tt: closed (so-7: 131 ps), by leaf parts bounded to 400 um and no
   dummy loads (rt-6c, rt-7).
4. Setup margin: +0.246 ns at ss in so-7.
5. Exceptions: 24,462 excepted endpoints in so-7 (so-4: 24,460). ``make exception-table``
   on rt-7 gives the same per-exception counts as the table of ``doc/verification.rst``
   (rt-5) but for the shift bound and hold cut from the reset pins, 2,560 each against
   2,559: one more antenna diode on those nets.

The three items that the rt-5 fixes brought (test_clk port skew in shift, core_clk
insertion and skew at ss) are closed; ``signoff/pending`` is empty.

``make exception-table`` and ``make readme-picture`` (the layout picture of the README)
ran on the rt-7 database after so-7.

Release run so-8
----------------

``signoff run signoff/valemount_des.toml --release -j 8 --out build/signoff/release`` on
the same checkout and layout, after so-7 had written ``runs/signoff.csv``::

    SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels,
    faults

The record check compared its figures with those of so-7 and passed.
