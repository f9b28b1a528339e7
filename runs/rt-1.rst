First detailed route and sign-off run
=====================================

Run rt-1 is ``make route`` from the grt-4 database (flow of commit 2b45f6f, the cts-2
trunk), 8 threads. Run so-1 is a whole ``signoff run`` on a copy of its results, with
a copy of the configuration that named the SRAM LEF of the flow and ``patience = 3``
(both are in the committed configuration since commit f2d5bbf), at 6 threads.

Detailed route
--------------

The router converged in 26 minutes and then routed again after the antenna repair:

::

    [INFO DRT-0199]   Number of violations = 39263.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 20485.
    [INFO DRT-0199]   Number of violations = 18519.
    [INFO DRT-0199]   Number of violations = 2881.
    [INFO DRT-0199]   Number of violations = 344.
    [INFO DRT-0199]   Number of violations = 70.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0199]   Number of violations = 1515.      (after antenna repair)
    ...
    [INFO DRT-0199]   Number of violations = 0.

The final report then stopped:

::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

The stock report deletes every obstruction before it writes the DEF, and the L outline
leaves system obstructions over the notch. ``flow/final_report.tcl`` (a hook ahead of
the report) now deletes only the others. The GDS merge then found no layout for the
SRAM (``LEF Cell 'sky130_sram_2kbyte_1rw1r_32x512_8' has no matching GDS/OAS cell``),
so the flow names the kit's SRAM GDS in ``ADDITIONAL_GDS``.

Sign-off run so-1
-----------------

The whole run took 25 minutes (DRC alone 25 of them, in parallel with the rest).

===================================== ======================================================
result                                checks
===================================== ======================================================
pass                                  lock, design, size, bench, coverage, mutants, goals,
                                      placement, macros, grid, routing, antenna, drc, lvs,
                                      corners, constrained, exceptions
cannot read the final netlist         gatesim, equiv, rtl, structure, crossings, power, ir
miss                                  parasitics, electrical, slack, clocks, sdc
===================================== ======================================================

(The checks in the first row failed only on pending rows that no longer hold.) What
the misses said, and the fix that followed:

* 48 trunk buffers had the same name as their output nets, so Yosys refused the
  netlist that sign-off writes (``Cannot add cell `\clock_bank' because a signal with
  the same name was already created``), and the SPEF reader took those nets' names for
  pins, which left them without parasitics. The trunk now names nets with ``_out``.
* Slew: the ``scan_mode`` net reached 3.04 ns at the clock mux select pins, because it
  is a constant in both modes and no repair sees it. 188 other pins and 17 SRAM
  ``dout1`` loads were over their limits with routed parasitics. The repair after
  global route now runs with margins (slew 30%, capacitance 25%, hold 0.12 ns) and
  with ``scan_mode`` free (``flow/global_route.tcl``).
* Clock-pin slew at tt reached 404 ps against 150 ps on 192 pins, at the leaf nets of
  the small, spread regions (line buffers, output port, ungated sinks). Such leaf
  nets are now split by cloning their buffer (``runs/cts-3.rst``).
* Functional mode: ``scan_in`` was timed on the ideal virtual test_clk while the flops'
  clocks were propagated (hold -3.06 ns, and the port budget read -1.68 to 8.32 ns).
  The scan ports now take the tester's budgets against core_clk's mean arrival.
  Removal from the core reset synchronizer into the decoder missed by 0.050 ns at ss
  (4 endpoints), which the hold margin covers.
* Shift mode: 717 hold misses into D pins of scan flops (functional crossings, which
  carry nothing while scan_en is 1), 22 removal misses from the reset pins, and 34
  AHB outputs 0.55 ns short of hold against test_clk's mean arrival. The shift
  constraints now bound the reset pins like asynchronous inputs and cut the paths into
  D and DE of scan flops, and the flow holds the AHB outputs 0.8 ns past hclk.
* The test_clk port skew in shift (3.04 ns against 1.2 ns) is not yet addressed.

Setup slack was +0.148 ns at ss in the functional mode. On a copy of the database
with the 48 nets renamed, crossings passed (19 of 19 items, 3,528 crossings), power
gave 142.7 mW (SRAMs 90.0 mW) and the static drop was 0.052% on VDD and 0.054% on VSS,
fed over the met5 straps.
