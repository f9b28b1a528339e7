rt-19: release 1.3 rebuilt from a clean checkout
================================================

rt-19 is ``make signoff THREADS=8`` (no record) on a clean checkout of tag ``v1.3``
(commit da907d7) with an empty build folder and an empty HOME, started at 18:40 UTC and
ended at 21:01 UTC (141 minutes: flow 64, hand-off views 22, the two sign-off runs one
after the other 24 and 26). No stage came from another run.

It built the layout of rt-18 again. ``6_final.def`` and the final netlist are equal to
rt-18's byte for byte, and so is the hand-off abstract. The two GDS files have the same
size and differ only in the date stamps of the library and of its 319 structures
(``BGNLIB`` and ``BGNSTR`` records). Every figure that the sign-off command reads is
rt-18's: setup +1.4555 ns at 75 MHz and +0.28175 ns at 90 MHz at ss, hold +0.085637 ns,
power 96.902 and 98.944 mW at tt, cell area 544,400 um2, wire length 2,718,500 um.

Both sign-off runs failed on one item::

    so-18  SIGNOFF FAIL valemount_des (not signed off): 29 passed; failed: lock
    so-19  SIGNOFF FAIL valemount_des_90 (not signed off): 29 passed; failed: lock

            fail files: 2 of 10 locked files are missing or changed:
            signoff/valemount_des_compact.limits.toml, signoff/valemount_des_compact_90.limits.toml

The record check compared every main figure with so-14 and so-15 (17 of 17 in each run),
and every other check passed. Every step of the project's own passed (18 of 20 steps;
the two that failed are the sign-off runs): the hand-off views and their checks, both
power runs, the clock report at every corner and mode (core_clk insertion 3.450, 1.930
and 1.294 ns, skew 0.377, 0.221 and 0.164 ns), the floorplan check, the slot latency
(250.8 ns at 75 MHz, 242.7 ns at 90 MHz), the scan shift and the four-state check.

Cause and fix
-------------

The locked limits gained the compact outline's two files after release 1.3 was tagged,
so a checkout of ``v1.3`` no longer holds every locked file. Nothing in the layout or in
the L's limits changed. Release 1.4 carries the locked files (commit a465ab6), and the L's
configurations were run again on rt-19's layout (its build folder, linked into a clean
checkout of commit c3ea37a) before the compact outline's sign-off, side by side at 4
threads each::

    so-22  SIGNOFF PASS valemount_des: 30 passed; not applicable: frozen, rebuilt, levels, faults
    so-23  SIGNOFF PASS valemount_des_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

with the lock check passing and the record check 17 of 17 in each. The release runs of
release 1.4 judge the layout once more (``runs/rt-23.rst``). The L's rows of
``runs/signoff.csv`` stay those of so-14 and so-15, since rt-19 moved none of them.
