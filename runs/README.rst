Runs
====

Each row is one run of the flow or of a check that decided something. Timing is the
worst setup slack of core_clk at ss_100C_1v60 (ideal clocks and placement parasitics
until the clock tree is built) and the worst hold slack at ff_n40C_1v95, both with 5%
derates and the specification's uncertainty. Area is the placed standard-cell area
without the SRAMs. The records below the table give the cause and the fix.

========= ================ ============ ======== ====== ======== ========== ===== ==========
run       RTL commit       stage        WNS (ns) TNS    hold     overflow   DRC   cell area
========= ================ ============ ======== ====== ======== ========== ===== ==========
syn-1     faced84          synthesis    n/a      n/a    n/a      n/a        n/a   0.387 mm2
syn-depth 913cbe6 + depth  synthesis    n/a      n/a    n/a      n/a        n/a   n/a
pl-1      faced84          placement    +0.799   0      +0.178   n/a        n/a   n/a
pl-2      913cbe6 (work)   placement    +1.214   0      +0.178   n/a        n/a   0.492 mm2
pl-3      6680c4d          placement    +0.928   0      +0.125   n/a        n/a   0.493 mm2
grt-1     faced84 (pl-1b)  global route n/a      n/a    n/a      13         n/a   n/a
pl-4e     6680c4d          placement    +0.543   0      +0.173   n/a        n/a   n/a
cts-1     faced84 (pl-1b)  clock tree   n/a      n/a    n/a      n/a        n/a   n/a
cts-2     6680c4d (pl-3)   clock tree   n/a      n/a    n/a      n/a        n/a   n/a
grt-2     6680c4d (pl-3)   global route n/a      n/a    n/a      20         n/a   n/a
grt-3     6680c4d          global route >= 0     0      n/a      0          n/a   n/a
grt-4     6680c4d          global route >= 0     0      n/a      0          n/a   n/a
cts-3e    6680c4d (pl-3)   clock tree   n/a      n/a    n/a      n/a        n/a   n/a
rt-1      6680c4d (grt-4)  detailed rt. n/a      n/a    n/a      0          0     n/a
so-1      6680c4d (rt-1)   sign-off     +0.148   0      -3.06    0          0     n/a
rt-2      6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
so-2      6680c4d (rt-2)   sign-off     +0.020   0      +0.091   0          0     0.544 mm2
rt-3      6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
so-3      6680c4d (rt-3)   sign-off     +0.029   0      +0.091   0          0     0.544 mm2
eco-1     6680c4d (rt-3)   ECO          n/a      n/a    n/a      n/a        0     n/a
rt-4a     6680c4d          global route stopped  n/a    n/a      n/a        n/a   n/a
rt-4b     6680c4d          global route >= 0.15  0      n/a      0          n/a   n/a
rt-4c     6680c4d          placement    stopped  n/a    n/a      n/a        n/a   n/a
rt-4d     6680c4d          global route n/a      n/a    n/a      56         n/a   n/a
rt-4e     6680c4d          global route n/a      n/a    n/a      9          n/a   n/a
eco-2     6680c4d (rt-3)   ECO          n/a      n/a    n/a      n/a        0     n/a
rt-5      6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
so-4      6680c4d (rt-5)   sign-off     +0.169   0      +0.092   0          0     0.543 mm2
rt-6a     6680c4d          global route n/a      n/a    n/a      0          n/a   n/a
rt-6      6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
so-6      6680c4d (rt-6)   sign-off     +0.356   0      +0.077   0          0     0.544 mm2
rt-6c     6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
rt-7a     6680c4d          global route stopped  n/a    n/a      n/a        n/a   n/a
rt-7      6680c4d          detailed rt. n/a      n/a    n/a      0          0     n/a
so-7      6680c4d (rt-7)   sign-off     +0.246   0      +0.071   0          0     0.538 mm2
so-8      6680c4d (rt-7)   release      +0.246   0      +0.071   0          0     0.538 mm2
pwr-1     6680c4d (rt-7)   power        n/a      n/a    n/a      n/a        n/a   n/a
cts-4a..e 6680c4d (rt-7)   clock tree   n/a      n/a    n/a      n/a        n/a   n/a
rt-8a     c94c3f6 (work)   global route +0.325   0      n/a      0          n/a   n/a
rt-8      c94c3f6          detailed rt. n/a      n/a    n/a      0          0     n/a
so-9      c94c3f6 (rt-8)   sign-off     +0.719   0      +0.046   0          0     0.542 mm2
pwr-2     c94c3f6 (rt-8)   power        n/a      n/a    n/a      n/a        n/a   n/a
cts-4f    585d6ab (rt-8)   global route n/a      n/a    n/a      0          n/a   n/a
rt-9      c94c3f6          detailed rt. stopped  n/a    n/a      0          n/a   n/a
rt-10     585d6ab          detailed rt. stopped  n/a    n/a      0          n/a   n/a
rt-11     585d6ab          clock tree   stopped  n/a    n/a      n/a        n/a   n/a
cts-4g    585d6ab (rt-10)  clock tree   n/a      n/a    n/a      n/a        n/a   n/a
rt-12     585d6ab          placement    stopped  n/a    n/a      n/a        n/a   n/a
rt-13     585d6ab          placement    stopped  n/a    n/a      n/a        n/a   n/a
cts-4h    585d6ab (rt-10)  global route stopped  n/a    n/a      n/a        n/a   n/a
rt-14     585d6ab          global route stopped  n/a    n/a      n/a        n/a   n/a
rt-15     585d6ab          detailed rt. n/a      n/a    n/a      0          0     n/a
so-10     585d6ab (rt-15)  sign-off     +0.227   0      +0.073   0          0     0.543 mm2
so-11     585d6ab (rt-15)  release      +0.227   0      +0.073   0          0     0.543 mm2
pwr-3     585d6ab (rt-15)  power        n/a      n/a    n/a      n/a        n/a   n/a
before-90 585d6ab (rt-15)  routed, 90   -1.929   -64.85 n/a      n/a        n/a   0.543 mm2
rt-16a    694527b          global route +0.063   n/a    n/a      46         n/a   n/a
rt-16b    694527b          global route +0.001   n/a    n/a      23         n/a   n/a
rt-16     694527b          detailed rt. +0.104   0      +0.120   0          0     n/a
rt-17     694527b          detailed rt. +0.104   0      +0.120   0          0     n/a
so-12     694527b (rt-17)  sign-off 75  +1.382   0      +0.087   0          0     0.546 mm2
so-13     694527b (rt-17)  sign-off 90  +0.149   0      +0.087   0          0     0.546 mm2
rt-18     694527b          detailed rt. +0.095   0      +0.120   0          0     n/a
so-14     694527b (rt-18)  sign-off 75  +1.456   0      +0.086   0          0     0.544 mm2
so-15     694527b (rt-18)  sign-off 90  +0.282   0      +0.086   0          0     0.544 mm2
pwr-4     694527b (rt-18)  power 75     n/a      n/a    n/a      n/a        n/a   n/a
pwr-5     694527b (rt-18)  power 90     n/a      n/a    n/a      n/a        n/a   n/a
so-16     694527b (rt-18)  release 75   +1.456   0      +0.086   0          0     0.544 mm2
so-17     694527b (rt-18)  release 90   +0.282   0      +0.086   0          0     0.544 mm2
rt-19     694527b          detailed rt. +0.095   0      +0.120   0          0     n/a
so-18     694527b (rt-19)  sign-off 75  +1.456   0      +0.086   0          0     0.544 mm2
so-19     694527b (rt-19)  sign-off 90  +0.282   0      +0.086   0          0     0.544 mm2
rt-20     694527b          compact, rt. +0.144   0      +0.120   0          0     n/a
so-21     694527b (rt-20)  compact 90   +0.071   0      +0.089   0          0     0.545 mm2
rt-21     694527b          L, global rt n/a      n/a    n/a      0          n/a   n/a
rt-22     694527b          compact, rt. +0.015   0      +0.120   0          0     n/a
so-22     694527b (rt-19)  sign-off 75  +1.456   0      +0.086   0          0     0.544 mm2
so-23     694527b (rt-19)  sign-off 90  +0.282   0      +0.086   0          0     0.544 mm2
rt-23     694527b          compact, grt n/a      n/a    n/a      26         n/a   n/a
rt-24     694527b          compact, rt. +0.006   0      +0.120   0          0     n/a
so-24     694527b (rt-24)  compact 75   +1.084   0      +0.082   0          0     0.547 mm2
so-25     694527b (rt-24)  compact 90   +0.039   0      +0.082   0          0     0.547 mm2
so-26     694527b (rt-19)  release 75   +1.456   0      +0.086   0          0     0.544 mm2
so-27     694527b (rt-19)  release 90   +0.282   0      +0.086   0          0     0.544 mm2
so-28     694527b (rt-24)  release c75  +1.084   0      +0.082   0          0     0.547 mm2
so-29     694527b (rt-24)  release c90  +0.039   0      +0.082   0          0     0.547 mm2
grt-5     694527b (rt-24)  compact, grt n/a      n/a    n/a      0          n/a   n/a
grt-6     694527b          both, grt    n/a      n/a    n/a      0          n/a   n/a
grt-7     694527b (rt-24)  compact, grt n/a      n/a    n/a      n/a        n/a   n/a
grt-8     694527b          both, grt    n/a      n/a    n/a      n/a        n/a   n/a
grt-9     694527b          both, grt    n/a      n/a    n/a      0          n/a   n/a
rt-25     694527b          compact, rt. +0.006   0      +0.120   0          0     n/a
rt-26     694527b          L, routed    +0.095   0      +0.120   0          0     n/a
so-30     694527b (rt-26)  L 75         +1.413   0      +0.086   0          0     0.545 mm2
so-31     694527b (rt-26)  L 90         +0.259   0      +0.086   0          0     0.545 mm2
so-32     694527b (rt-25)  compact 75   +1.148   0      +0.084   0          0     0.547 mm2
so-33     694527b (rt-25)  compact 90   +0.065   0      +0.084   0          0     0.547 mm2
so-34     694527b (rt-26)  release 75   +1.413   0      +0.086   0          0     0.545 mm2
so-35     694527b (rt-26)  release 90   +0.259   0      +0.086   0          0     0.545 mm2
so-36     694527b (rt-25)  release c75  +1.148   0      +0.084   0          0     0.547 mm2
so-37     694527b (rt-25)  release c90  +0.065   0      +0.084   0          0     0.547 mm2
rt-27     5455c9b          L, routed    n/a      n/a    n/a      0          0     n/a
rt-28     5455c9b          compact, rt. n/a      n/a    n/a      0          0     n/a
so-38     5455c9b (rt-27)  L 75         +0.999   0      +0.056   0          0     0.542 mm2
so-39     5455c9b (rt-27)  L 90         -0.046   -0.046 +0.056   0          0     0.542 mm2
so-40     5455c9b (rt-28)  compact 75   +0.921   0      +0.098   0          0     0.544 mm2
so-41     5455c9b (rt-28)  compact 90   -0.124   -0.145 +0.098   0          0     0.544 mm2
cts-29a   5455c9b (rt-27)  L, tree      n/a      n/a    n/a      n/a        n/a   n/a
cts-29b   5455c9b (rt-27)  L, tree      n/a      n/a    n/a      n/a        n/a   n/a
cts-29c   5455c9b (rt-27)  L, tree      n/a      n/a    n/a      n/a        n/a   n/a
cts-29d   5455c9b (rt-27)  L, tree      n/a      n/a    n/a      n/a        n/a   n/a
cts-30c   5455c9b (rt-28)  compact, tr. n/a      n/a    n/a      n/a        n/a   n/a
grt-29d   5455c9b (rt-27)  L, grt       -0.12    n/a    n/a      0          n/a   n/a
grt-30d   5455c9b (rt-28)  compact, grt stopped  n/a    n/a      4          n/a   n/a
rt-29a    5455c9b          L, routing   stopped  n/a    n/a      0          n/a   n/a
rt-30a    5455c9b          compact, rt. stopped  n/a    n/a      0          n/a   n/a
rt-29b    5455c9b          L, grt       stopped  n/a    n/a      0          n/a   n/a
rt-30b    5455c9b          compact, grt stopped  n/a    n/a      0          n/a   n/a
rt-29c    5455c9b          L, grt       stopped  n/a    n/a      0          n/a   n/a
rt-30c    5455c9b          compact, grt stopped  n/a    n/a      0          n/a   n/a
rt-29     5455c9b          L, routed    n/a      n/a    n/a      0          0     n/a
rt-30     5455c9b          compact, rt. n/a      n/a    n/a      0          0     n/a
so-42     5455c9b (rt-29)  L 75         +1.516   0      +0.037   0          0     0.542 mm2
so-43     5455c9b (rt-29)  L 90         +0.447   0      +0.037   0          0     0.542 mm2
so-44     5455c9b (rt-30)  compact 75   +1.109   0      +0.071   0          0     0.543 mm2
so-45     5455c9b (rt-30)  compact 90   +0.064   0      +0.071   0          0     0.543 mm2
rt-31a    5455c9b          L, grt       +0.25    n/a    n/a      0          n/a   n/a
rt-31b    5455c9b          L, grt       n/a      n/a    n/a      0          n/a   n/a
grt-30e   5455c9b (rt-30)  compact, grt n/a      n/a    n/a      0          n/a   n/a
rt-31     5455c9b          L, routed    n/a      n/a    n/a      0          0     n/a
rt-31c    5455c9b (rt-31)  L, trim      stopped  n/a    n/a      n/a        593   n/a
so-46     5455c9b (rt-30)  compact 75   +1.109   0      +0.071   0          0     0.543 mm2
so-47     5455c9b (rt-30)  compact 90   +0.064   0      +0.071   0          0     0.543 mm2
so-48     5455c9b (rt-31)  L 75         +1.367   0      +0.038   0          0     0.542 mm2
so-49     5455c9b (rt-31)  L 90         +0.322   0      +0.038   0          0     0.542 mm2
rt-32a    5455c9b (rt-31)  L, trim      n/a      n/a    n/a      n/a        0     n/a
rt-32b    5455c9b (rt-31)  L, trim      n/a      n/a    n/a      n/a        0     n/a
rt-32     5455c9b (rt-31)  L, trim      n/a      n/a    n/a      0          0     n/a
so-50     5455c9b (rt-32)  L 75         +1.367   0      +0.038   0          0     0.542 mm2
so-51     5455c9b (rt-32)  L 90         +0.322   0      +0.038   0          0     0.542 mm2
so-52     5455c9b (rt-30)  compact 75   +1.109   0      +0.071   0          0     0.543 mm2
so-53     5455c9b (rt-30)  compact 90   +0.064   0      +0.071   0          0     0.543 mm2
========= ================ ============ ======== ====== ======== ========== ===== ==========

Records:

* ``runs/syn-1.rst``: first synthesis, cells per unit, and the queue depth sweep (syn-depth).
* ``runs/pl-2.rst``: placement on the L outline (pl-1, pl-2 and pl-3).
* ``runs/grt-1.rst``: trial clock tree and global route, overflow at the SRAM read pins.
* ``runs/cts-1.rst``: first core_clk trunk, insertion delay over its limit.
* ``runs/pl-4.rst``: a fence for the decoder band, not adopted.
* ``runs/grt-2.rst``: trunk in the flow and global route on pl-3 (cts-2, grt-2).
* ``runs/grt-3.rst``: global route with no overflow, antenna repair stopped (grt-3) and
  then converged (grt-4).
* ``runs/cts-3.rst``: a shorter core_clk trunk, insertion 3.437 ns at ss with placement
  parasitics (cts-3a to cts-3e).
* ``runs/rt-1.rst``: first detailed route, GDS and whole sign-off run (so-1, hold in
  the functional mode, DRC and LVS clean).
* ``runs/rt-2.rst``: global route with 10% of the tracks in reserve, the routed layout
  with the shorter trunk, and sign-off run so-2.
* ``runs/rt-3.rst``: clean rebuild from RTL to GDS and the whole sign-off run so-3
  (SIGNOFF OPEN, clock and electrical items pending).

* ``runs/eco-1.rst``: the first closure ECO on rt-3, which made slew and load worse and
  left trunk nets without parasitics; not adopted.
* ``runs/rt-4.rst``: what so-3 left open, net by net, and the closure trials through
  global route (rt-4a to rt-4e): read buffers at the SRAM pins, the wire bound, leaf
  splitting, and rows at the read edges, which overflowed.
* ``runs/eco-2.rst``: the second closure ECO on rt-3, routed clean but with trunk nets
  cut from their drivers in extraction; not adopted.
* ``runs/rt-5.rst``: clean rebuild with the closure fixes and the whole sign-off run
  so-4 (SIGNOFF OPEN: one slow net, test_clk port skew in shift; the worst paths of
  each mode).

* ``runs/rt-6.rst``: the causes of what so-4 left open, and the closure fixes tried on the
  placed database of rt-5 (rt-6a, rt-6 with the check run so-6, rt-6c).
* ``runs/rt-7.rst``: clean rebuild with those fixes and the whole sign-off run so-7
  (SIGNOFF PASS, every own step passed), and the release run so-8.
* ``runs/pwr-1.rst``: power by group and unit at ss, tt and ff on the workload and on an idle
  run of the final netlist of rt-7, and the SRAM port and regional gate shares.
* ``runs/rt-8.rst``: the power changes of release 1.2 and their trial runs: leaf buffering
  on rt-7's placement (cts-4a to cts-4e, not adopted), the trial layout rt-8a, the bank
  buffer, run rt-8 with its sign-off run so-9 (clock report failed: the banks routed late)
  and the power run pwr-2 on it (98.59 mW at tt; 99.3 mW in so-9), the bank allowance
  (cts-4f) and the line-buffer terms.
* ``runs/rt-15.rst``: the release 1.2 layout: the attempts rt-10 to rt-14, each stopped
  when a report showed a clock miss or a stop (one-stage banks early, a detoured SRAM
  branch, no stage point, a bank setting the target, padding crowding the gate bank), the
  trials cts-4g and cts-4h, run rt-15 with its sign-off run so-10, the power run pwr-3 and
  the release run so-11.

* ``runs/before-90.rst``: the routed layout of release 1.2 (rt-15) timed at 90 MHz, by
  path class, before any change of the 90 MHz grade.
* ``runs/rt-16.rst``: the first layout closed at 90 MHz and its three attempts: read stubs
  overflowing global route twice (rt-16a, rt-16b), then the routed layout, whose region 2
  set the core_clk insertion at 3.618 ns.
* ``runs/rt-18.rst``: the clean run rt-17 (the layout of rt-16) with its sign-off runs
  so-12 and so-13, the release layout rt-18 with its sign-off runs so-14 and so-15, the
  power runs pwr-4 and pwr-5 and the release runs so-16 and so-17.

* ``runs/rt-19.rst``: release 1.3 rebuilt from a clean checkout (rt-19), its sign-off runs
  so-18 and so-19, which failed only the lock check, and so-22 and so-23 on the checkout of
  release 1.4.
* ``runs/rt-20.rst``: the first layout of the compact outline, the table of its regions'
  estimated and routed latest sinks, and its 90 MHz sign-off run so-21 (so-20 was stopped).
* ``runs/rt-21.rst``: the L built with the scripts of release 1.4 through global route, equal
  to release 1.3.
* ``runs/rt-23.rst``: the compact runs rt-22 (every measured correction, stopped after the
  flow), rt-23 (stopped in global route) and the release layout rt-24 with its sign-off runs
  so-24 and so-25 and the release runs so-26 to so-29.
* ``runs/rt-25.rst``: the cause of the compact outline's slew net (grt-5), the repeated
  weak-driver screen and its trials (grt-6 to grt-9), the trace of the 90 MHz margin, and the
  clean layouts of release 1.4.1, rt-25 (compact) and rt-26 (L), with their sign-off runs
  so-30 to so-33 and the release runs so-34 to so-37.
* ``runs/rt-27.rst``: the layouts of the mended RTL of release 1.5, rt-27 (L) and rt-28
  (compact), their misses and the trunk corrections measured on them, with the sign-off runs
  so-38 to so-41.
* ``runs/rt-29.rst``: the causes of rt-27's and rt-28's misses, the tree trials cts-29a to
  cts-29d and cts-30c and the global-route trials (grt-29d, grt-30d, rt-29a to rt-29c and
  rt-30a to rt-30c), and release 1.5's layouts rt-29 (L) and rt-30 (compact) of commit
  de839f9, with the sign-off runs so-42 to so-45.
* ``runs/rt-31.rst``: the L laid out again with the allowances of rt-29 (rt-31), the detour of
  region 15's trunk at global route (rt-31a) and the trim that mends it (trial rt-31b, and
  grt-30e on the compact outline), region 9's miss of core_clk insertion, the routed trim
  trial rt-31c (not adopted), and the sign-off runs so-46 to so-49.
* ``runs/rt-32.rst``: the routed trunk trim of the L (commit 8ee4978), its trials with the
  detailed router rt-32a and rt-32b (not kept), the layout rt-32, and the sign-off runs so-50
  to so-53.

``runs/signoff.csv`` holds the main figures of so-50 (rows ``valemount_des``), so-51
(rows ``valemount_des_90``), so-52 (rows ``valemount_des_compact``) and so-53 (rows
``valemount_des_compact_90``), written by ``signoff run --record``; the sign-off command's
record check compares later runs with it.
