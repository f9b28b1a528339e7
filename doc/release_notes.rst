Valemount-DES release notes
===========================

Release 1.0 (draft)
-------------------

Release 1.0 is the first hand-off of Valemount-DES, the camera-link deserializer
block of the camera test chip, to chip integration. It is a flat sky130hd block on an
L-shaped outline of 3,100 x 2,655 um with eight 512x32 SRAMs, closing at 75 MHz at
ss, 1.60 V, 100 C.

.. note::

   To fill in at release: the run that signed the release off, the commit it ran on
   and its verdict line. Until then the latest whole sign-off run is so-3 on the layout
   of rt-3, which ended SIGNOFF OPEN.

Contents
~~~~~~~~

=========================== ============================================================
item                        what is released
=========================== ============================================================
RTL                         frozen at commit 6680c4d, ``CMD_QUEUE_DEPTH`` 31
layout                      the routed database of the signing run, built by
                            ``make route`` from a clean checkout
hand-off views              ``make handoff``: GDS, abstract LEF with the L outline,
                            netlists, SPEF and Liberty at ss, tt and ff, SDC for the
                            modes func and shift, core_clk trunk latency per region
documents                   specification (``doc/plan.rst``), interface
                            (``doc/interface.rst``), integration guide
                            (``doc/integration.rst``), verification, design review
sign-off configuration      ``signoff/``, with the locked limits and the open items
=========================== ============================================================

The integration guide gives the outline, pins, supply, clocks, port timing, resets,
scan chains and views of the released layout.

Known limits
~~~~~~~~~~~~

* The latest whole sign-off run, so-3, left two items open (``signoff/pending``). 7 pins
  missed the 0.75 ns slew limit and 4 SRAM ``dout1`` pins their 27.56 fF load limit at
  ss, and 16 of 8,713 clock pins missed the 150 ps clock-pin slew at tt.
* The SRAMs have a typical Liberty view only. Every timing figure on a path through
  an SRAM, in the block's own runs and in the released timing models, is an estimate,
  and so is the power.
* The timing models cover the functional mode only.
* Power on the workload has been measured at tt only (142.7 mW in so-3).
* The abstract has been checked in R0 only, and only for its outline. No orientation
  has been checked by placing it in a test top.
* The decoder, the forward FIFO and the aligner are placed in the upper left leg, not
  in the decoder band under the rx pins that the plan gives them. Timing and the clock
  targets hold this way.
* In the functional mode the scan ports carry a nominal 2 ns budget. The tester's
  budgets apply in the shift mode, and scan capture has no timed mode.
* Five mutants survive the testbench (listed in ``doc/verification.rst``).
