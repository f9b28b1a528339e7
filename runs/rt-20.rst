rt-20: the first compact layout
===============================

rt-20 is ``make route OUTLINE=compact`` on a copy of the working tree whose flow inputs
equal those of commit a465ab6 up to placement (rt-22's placement stamp and database are
the same, byte for byte) and whose trunk corrections were the L's (banks 0.25 ns,
region 2 0.16 ns, region 6 -0.07 ns), taken as estimates. It ran from an empty build
folder with an empty HOME at the pinned thread count, beside the clean rebuild of release
1.3 (rt-19), and took 62 minutes, 41 of them in detailed routing.

The floorplan read 51.9% of the L core (5.338 mm2) and the placement 52.7%. Global
route ended with no overflow (met1 21.5%, met2 20.4%, met3 12.5%, met4 5.0% used) and
its repair at +0.144 ns at 90 MHz, with 561 weak drivers sized up and 93 hold buffers.
Detailed routing ended with 0 violations and antenna repair found none. Routed, the
utilization was 53.8% (window at most 56%).

The clock report on the routed database at ss (``make trunk-corrections``, which
extracts the ss corner itself) failed the skew::

    clock_report: core_clk insertion (ns)                 3.443   <= 3.500  PASS u_lb1/odd_address_q[3]$_DFFE_PN0P_/CLK
    clock_report: core_clk skew, both legs (ns)           0.636   <= 0.600  FAIL earliest u_lb0/queue_words_q[12]$_DFFE_PN0P_/CLK

Region 2 (line buffer 0) routed 0.46 ns earlier than the tree step had estimated, where
the median region came out 0.30 ns earlier, and it carried the L's allowance of
0.16 ns on top, so its earliest sink lay at 2.807 ns. On the L the same region had come
out only 0.18 ns earlier (rt-16). Every gate was clocked within 0.808 ns, 98.64% of the
core flops are gated, and fwd_clk read 2.167 ns insertion and 0.078 ns skew.

Estimated against routed latest sinks
-------------------------------------

The tree step's estimate of each region's latest sink (placement parasitics, without
the allowance) against the routed one at ss, from ``scripts/trunk_corrections.py``. The
allowance written for the next layout is the median shift (0.296 ns) less the region's.
The SRAM branches are listed, and keep no allowance (below).

======== ========= ========= ======= ======= =========
region   allowance estimated routed  earlier new
======== ========= ========= ======= ======= =========
0        0.000     3.716     3.379   0.337   -0.04
1        0.000     3.720     3.391   0.329   -0.03
2        0.160     3.571     3.111   0.460   -0.16
3        0.000     3.716     3.443   0.273   0.02
4        0.000     3.728     3.309   0.419   -0.12
5        0.000     3.725     3.399   0.326   -0.03
6        -0.070    3.789     3.412   0.377   -0.08
7        0.000     3.718     3.418   0.300   0.00
8        0.000     3.699     3.411   0.288   0.01
9        0.250     3.463     3.267   0.196   0.10
10       0.250     3.461     3.235   0.226   0.07
11       0.250     3.450     3.228   0.222   0.07
12       0.250     3.471     3.262   0.209   0.09
13       0.250     3.469     3.251   0.218   0.08
14       0.250     3.455     3.324   0.131   0.17
15       0.250     3.479     3.259   0.220   0.08
16       0.250     3.480     3.293   0.187   0.11
sram2    0.000     3.721     3.253   0.468   0.00
sram3    0.000     3.712     3.230   0.482   0.00
sram4    0.000     3.704     3.275   0.429   0.00
sram5    0.000     3.697     3.237   0.460   0.00
ungated  0.000     3.698     3.405   0.293   0.00
======== ========= ========= ======= ======= =========

The banks (regions 9 to 16) came out 0.13 to 0.23 ns earlier, against the L's 0.25 ns
allowance, and regions 2, 4 and the SRAM branches the most.

Sign-off runs so-20 and so-21
-----------------------------

``make signoff OUTLINE=compact SIGNOFF_REUSE_LAYOUT=1 THREADS=4`` judged rt-20's layout
on the checkout of that time. so-21 (``signoff/valemount_des_compact_90.toml``) ended::

    SIGNOFF FAIL valemount_des_compact_90 (not signed off): 27 passed; failed: routing, electrical, record

* electrical: 7 pins over the 0.75 ns slew limit at ss, in both modes. The worst are a
  ``buf_2`` (``place14867``) that drives 320 um to the core copy of the fwd reset's
  second synchronizer stage, 0.99 ns with 0.13 pF of routed wire (0.81 ns in the
  global-route estimate after repair), and an ``a21oi_2`` in the output port's channel
  (``u_output/_1294_``), 0.85 ns (0.72 ns estimated).
* routing: the router's rule check was killed by the kernel for want of memory (exit
  -9), with four other runs on the machine. It is no result about the layout.
* record: ``runs/signoff.csv`` had no row for the configuration yet.

Every other check passed: setup and hold at every corner in both modes (+0.071 ns of
functional setup at ss, from ``u_lb0/u_sram_odd`` dout1 into ``u_output/m_axis_tdata``
on the falling edge, typical-only SRAM view; hold +0.089 ns), DRC, LVS, antennas, the
grid and IR drop, the bench on the netlists and the power (99.15 mW at tt). so-20, the
75 MHz run beside it, was stopped to give the memory back, before it had ended.

What changed for the next layout
--------------------------------

* ``flow/trunk_compact.tcl``: the allowances of the table, for the 16 register regions
  that it corrects. The SRAM branches keep none. Their early clock is the read paths'
  margin, since a read launches on the SRAM clock's falling edge and is caught by the
  output register half a cycle later, and with the branches 0.13 to 0.19 ns earlier
  than the median region that path had only +0.071 ns at 90 MHz.
* ``WEAK_DRIVER_STRENGTHS = 0 1 2`` in ``flow/outline_compact.mk``: after global route,
  drivers of strength 2 whose loads see more than 0.45 ns are sized to strength 4 too,
  as those of strength 0 and 1 are sized to 2 on both outlines.

rt-22 had started from commit 6597848, with the table's allowances for the SRAM
branches as well (-0.13 to -0.19 ns) and without the sizing; rt-23 is the clean run
with both changes (``runs/rt-23.rst``).
