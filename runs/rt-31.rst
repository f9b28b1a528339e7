Release 1.5, the L laid out again: rt-31
========================================

rt-29, the L of release 1.5 at commit de839f9, met every target but core_clk insertion:
3.564 ns at ss against 3.5 ns, at ``u_output/fetch_tag_q[4]`` in region 6 (the output
port). Region 6 had kept no trunk allowance because its leaf tree had been rebuilt, yet it
routed 0.139 ns earlier than its estimate against a median of 0.315 ns, as on rt-27
(``runs/rt-29.rst``). This record gives the change, the first global route, its cause and
fix, and the layout rt-31 with its sign-off runs. The compact outline keeps its layout
rt-30, judged again at the commit of this layout.

Trunk allowances
----------------

``make trunk-corrections OUTLINE=l TRUNK_RUN=rt-29`` on rt-29 wrote ``flow/trunk_l.tcl``
again (commit 38923db). Every region takes its allowance from rt-29, since the flow now
builds the trees of rt-29: region 6 +0.18 ns, the banks 9 to 16 +0.04 to +0.11 ns, the
other regions -0.05 to +0.01 ns. In the tree step region 6 kept no padding cell and set
the trim target, 3.710 ns against 3.706 ns in rt-29, with its estimate at 3.530 ns.

First global route (rt-31a)
---------------------------

Judged with ``scripts/clock_report.tcl`` on the global routes (``CLOCK_PARASITICS=global_routing``),
region 6's latest sink came 0.169 ns earlier than in rt-29 (3.428 against 3.597 ns), as
intended. Region 15's came 0.137 ns later (3.557 against 3.420 ns), and rt-29's region 15
had routed only 0.032 ns under its global-route figure. Its tap net, 546 um straight from
the last trunk stage to the leaf tree, went 250 um down and back::

    rt-29   met3 386,1428 -> 931,1428
    rt-31a  met3 386,1428 -> 420; met4 down to 1200; met3 -> 772; met4 down to 1186;
            met3 -> 945; met4 up to 1428; met3 -> 931

Against the placement estimate that the trim balances, each region's tap arrival on the
global routes moved by -0.073 to +0.011 ns in rt-29 and in rt-31a, except region 15's at
+0.080 ns. A trial of a trim at the timing repair found no region late, so the detour came
later in the stage. rt-31a was stopped at global route.

Trunk detour trim
-----------------

The L's global route now ends with ``flow/global_route_detours.tcl`` (commit df068c7): a
region whose tap arrival on the global routes is later against the placement estimate than
the median region's by more than 0.04 ns gives up trunk padding, 0.021 ns a cell, rounded
up. The cells only load the trunk, so the router leaves their pins out. The compact
outline does not run it: its taps lie within 0.017 ns of the median on rt-30, and its global
route stamp, and so its signed-off layout, stay as they are.

A trial ran the same trim inside the timing repair, ahead of it (rt-31b on the L, grt-30e
on rt-30's tree database): neither found a region more than 0.04 ns late, and on the L
region 15's tap net still went round, so the detour comes later in the stage. Neither trial's database was used, and the trim in
the repair was not kept. Both trials also show that global route does not repeat byte for
byte: their databases differ from rt-31a's and rt-30's although their repairs sized,
buffered and cloned the same counts.

Runs
----

rt-31 is ``make signoff SIGNOFF_RECORD=1 THREADS=8`` on a clean checkout of commit
df068c7. Its build folder held the synthesis, floorplan and placement results of rt-29
(whose inputs are unchanged, so the content stamps left those stages alone). The tree step
and global route ran in the same folder on the same content before the run, and the run
itself rebuilt detailed routing and everything after it. Global route took 5 of region
15's 6 padding cells off (0.089 ns late against the median). A first run of ``make signoff``
on the same checkout was stopped during its hand-off step, once the clock report showed the
miss below, so that the trial below had the machine, and ``make signoff`` was run again from
the hand-off step on (its flow step found every stage up to date).

The compact outline keeps rt-30: its inputs at df068c7 are those of de839f9, so every
content stamp of its flow equals rt-30's and ``make signoff OUTLINE=compact
SIGNOFF_RECORD=1 THREADS=4`` on a clean checkout of df068c7, with rt-30's flow results in
its build folder, rebuilt nothing of the layout and judged it again (so-46, so-47). Its
hand-off views, paths, power reports and own checks were written anew. Only one outline's
sign-off runs had the machine at a time.

Results
-------

Routed, rt-31 met core_clk skew (0.535 ns) but not insertion: 3.511 ns at ss
at ``u_decoder/u_delay_buffer/g_entry[6].stored_word[1]`` in region 9, the first delay
buffer bank, against a median region at 3.392 ns. Region 6 now routed at 3.284 ns and
region 15 at 3.328 ns. The allowances of rt-29 gave region 9 two padding cells more than
in rt-29 (4 against 2), and its trunk routed 0.142 ns later, where the tree step's
estimate had counted 0.08 ns for them. Measured against their estimates, the regions moved
by up to 0.11 ns between rt-29 and rt-31 (region 6 earlier by 0.107 ns, region 9 later by
0.098 ns), as much as the margin under the limit.

================ ========= ======== ================ ================
region           allowance routed   earlier, rt-31   earlier, rt-29
================ ========= ======== ================ ================
6                +0.18     3.284    0.246            0.139
9                +0.07     3.511    0.145            0.243
15 (5 cells off) +0.09     3.328    0.289            0.229
median           \-        3.392    0.323            0.315
================ ========= ======== ================ ================

Figures in ns at ss: the allowance of ``flow/trunk_l.tcl``, the latest routed sink from
``scripts/clock_report.tcl`` on the hand-off database and SPEF, and how much earlier than
the tree step's estimate each region routed (``scripts/trunk_corrections.py``).

Routed trim trial
-----------------

A trim of the padding on the routed layout was tried on a copy of rt-31's build folder
(``eco/route_trunk_trim/`` at commit f37fee0, with ``flow_mk.patch`` a stage between detailed routing and the
fill cells): each region's latest sink is read on the extracted routes at ss
(``route_trunk_latest.tcl``, in an OpenROAD session of its own), and a region later than the
median region by more than 0.06 ns gives up trunk padding, 0.071 ns a cell, rounded up, with
the trunk net routed again by incremental global and detailed routing. It read region 9
0.121 ns late and took 2 of its 4 cells off. Three things went wrong on the way:

* Extracted in the same session, the routes stopped the detailed router with
  non-orthogonal wires (DRT-1010), so the extraction moved to a session of its own.
* The detailed router stopped on a pin without access point among the kept routes
  (DRT-1231, ``u_counters/count_q[462]`` RESET_B, a net the trim did not touch). The script
  then routed that net again and ran the router again in the same session.
* That second run routed the whole block again from the guides and ended after 64 rounds
  with 593 metal spacing violations on met3, every one on a trunk or SRAM branch net with
  the double-spacing rule::

      [INFO DRT-0199]   Number of violations = 593.
      [INFO DRT-0198] Complete detail routing.

The trial was stopped there, its layout was not used, and the stage is not part of the
flow. A next attempt should keep the first router run from failing, for example by
running it in a session of its own from a written database.

Sign-off runs
-------------

======= ========== ========== ==============================================================
run     outline    commit     verdict
======= ========== ========== ==============================================================
so-46   c., 75 MHz df068c7    SIGNOFF PASS valemount_des_compact: 29 passed
so-47   c., 90 MHz df068c7    SIGNOFF PASS valemount_des_compact_90: 29 passed
so-48   L, 75 MHz  df068c7    SIGNOFF PASS valemount_des: 29 passed
so-49   L, 90 MHz  df068c7    SIGNOFF PASS valemount_des_90: 29 passed
======= ========== ========== ==============================================================

Each run also lists frozen, rebuilt, levels, faults and record as not applicable. The mutant
check caught 27 of 30 in the general draw and 17 of 20 in control logic in every run; the
proof of mutant 97 did not finish and counts as a survivor. The compact outline's ``make
signoff`` ended ``signoff: 21 passed, 0 failed``, every step run by its runner. The L's
ended ``signoff: 20 passed, 1 failed``: every own step passed except the clock report at ss in the functional
mode, on core_clk insertion. At 90 MHz the L's worst setup path has +0.322 ns (so-49) and
its worst hold +0.038 ns.

Not done
--------

No layout of the L meets core_clk insertion yet, and the miss stands in
``signoff/pending``. The trimmed trial layout was not judged. The compact outline was not
laid out again, so it runs neither trim (``doc/plan.rst``).
