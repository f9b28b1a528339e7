Verification
============

The testbench ``valemount_des_tb`` drives every port of ``valemount_des`` and checks
what the interface specification defines at the ports in every cycle. All clocks
come from the bench: core_clk at ``+period_ns``, fwd_clk between 16.00 and 16.08 ns
and bc_clk between 40.0 and 40.2 ns (detuned only toward slower periods, checked
edge by edge), hclk at 20 ns and test_clk at 40 ns, each with a random start phase.
The forward link content comes from the reference model: ``model/gen_cases.py``
writes each case into ``tests/cases/`` as an aligned word stream with its expected
lines, counters and responses, and the bench serializes it at a random bit offset.

Files
-----

======================================= ===================================================
file                                    contents
======================================= ===================================================
``tb/valemount_des_tb.sv``              top module, clocks, resets, scoreboards, the runs
``tb/link_transmitter.sv``              bit serializer of a case, valid gaps, pauses
``tb/axi_sink.sv``                      AXI4-Stream sink, scripted TREADY, line scoreboard
``tb/back_channel_receiver.sv``         back-channel framing and CRC-16 check
``tb/ahb_master.sv``                    AHB-Lite master and slave protocol check
``model/valemount_model.py``            reference model (codec, framing, demux, buffers)
``model/link_builder.py``               packetizer, error injection, case files
``model/gen_cases.py``                  case generator for ``tests/cases/``
``model/selftest.py``                   model self-test against known values
======================================= ===================================================

Runs
----

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and the reason. A watchdog ends
a run that hangs. The workload prints ``FIGURE drain_cycles`` and
``FIGURE slot_latency_ns``.

================================ ============================================================
plusargs                         what the run checks
================================ ============================================================
``+test=workload +seed=1``       four channels of 1,920-pixel lines at the full link rate,
                                 up to two symbol errors a codeword, commands, GPIO changes,
                                 every region permitted to gate, counters read back
``+test=errors +seed=2``         every restart rule, uncorrectable and miscorrected
                                 codewords, header and sequence faults, pointer mismatch,
                                 marker loss, relock in mid-packet, bit-offset shift, fwd
                                 reset inside a frame with a line open, a line ended by a
                                 packet of zero words
``+test=backpressure +seed=3``   TREADY patterns, held TREADY with room and descriptor
                                 overflow, interleaved lines, round robin, 2,048-pixel lines
                                 at the least gap
``+test=registers +seed=4``      register map and ERROR rules, full queue, pushes against
                                 pops, unread responses, back-to-back configuration writes,
                                 gate permits changed under traffic, STATUS polled from the
                                 cycle in which a core reset asserts, core-bound accesses in
                                 reset
``+test=slots +seed=5``          slots against a slow back channel (missed slots, frames that
                                 follow directly), slots during bc reset, a cut command frame,
                                 GPIO pulses across a single core_clk edge from both levels
                                 with region 7 gated
``+test=reset_alone +seed=6``    each reset alone with idle crossings and in mid-traffic with
                                 a transfer in flight, a core reset with core_clk stopped and
                                 a RESPONSE read waiting, a lone marker pattern after a fwd
                                 reset
``+test=reset_sweep +seed=7``    reset starts swept over the cycles of every handshake
``+test=reset_all +seed=8``      first transfers after hresetn, core-bound access after
                                 core_rst_n, all resets together, single resets of minimum
                                 length from random states
``+test=workload +seed=9``       workload at another bit offset and clock phase
``+test=errors +seed=11``        errors with valid gaps and every region permitted to gate
``+test=scan_capture +seed=12``  scan_mode at 1 and scan_en at 0, every domain and the bench
                                 on test_clk, looped traffic, commands and GPIO, AXI, phy_tx
                                 and AHB outputs changing only at rising test_clk edges
================================ ============================================================

Together the runs take about 4 s on the RTL. Sign-off also runs them on the
synthesized and the final netlist, from three random start states and from all ones
(its gatesim check). In run so-3 all 22 of those items passed on the routed netlist of
rt-3. The bench entry of ``design.json`` is::

    "bench": {"top": "valemount_des_tb",
              "files": ["tb/ahb_master.sv", "tb/axi_sink.sv", "tb/back_channel_receiver.sv",
                        "tb/link_transmitter.sv", "tb/valemount_des_tb.sv"],
              "inc": [], "data": ["tests/cases"], "seconds": 40, "timescale": "1ns/1ps",
              "plusargs": ["+test=workload +seed=1", "+test=errors +seed=2",
                           "+test=backpressure +seed=3", "+test=registers +seed=4",
                           "+test=slots +seed=5", "+test=reset_alone +seed=6",
                           "+test=reset_sweep +seed=7", "+test=reset_all +seed=8",
                           "+test=workload +seed=9", "+test=errors +seed=11",
                           "+test=scan_capture +seed=12"]}

Building by hand
----------------

From the project root, with the RTL files of ``design.json`` in ``$RTL``::

    cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    verilator --binary --timing -Wno-fatal --top-module valemount_des_tb \
      -DFUNCTIONAL -DUNIT_DELAY= --Mdir build/bench/obj_dir -o sim \
      $cells/primitives.v $cells/sky130_fd_sc_hd.v \
      $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v \
      $RTL tb/*.sv
    build/bench/obj_dir/sim +test=errors +seed=2 +period_ns=13.333

Regenerate the cases with ``python3 model/gen_cases.py`` and check the model with
``python3 model/selftest.py`` after any change to the model.

How the bench reads the specification
-------------------------------------

Where the specification leaves a choice, the bench holds the design to these readings:

* The frame of the third marker is delivered, and its header carries the lock-start flag.
* A header can raise one restart only, in the order of the list: lock start, then a
  sequence gap, then a pointer mismatch. The pointer is compared only while the demux is
  in step.
* The sequence check compares with the previous good header, so the good header after a
  failed one counts in ``sequence_gaps``.
* The least line gap counts link words, so markers, headers and parity words between the
  two lines count.
* After a core reset the decoder frames codewords from the next header, so error-free
  traffic never counts a corrected or uncorrectable codeword, whatever word the reset
  leaves the aligner at.
* The GPIO change mask of a frame that crosses a core reset, of the first GPIO frame after
  one, and of the frame after a frame cut by bc reset is not checked, since the
  specification does not say what the mask compares with there.
* A command frame that bc reset cuts short is lost. Its count in ``command_frames`` and
  ``slots_granted`` is not checked.
* A slot can meet an open transfer or a frame in progress only with a back-channel clock
  far slower than 40 ns, so the slots run slows bc_clk to about 200 ns for that part.
* A ``gpio_in`` pulse that spans one core_clk rising edge is sampled, so it must appear in
  the change mask of the next GPIO status frame, also while region 7 is gated.
* The core reset asserts asynchronously, so its outcome must not need core_clk. The
  reset_alone run stops core_clk as core_rst_n falls, and from the fourth hclk cycle after
  that STATUS must read ``core_reset`` at 1 and ``response_level`` at 0. A RESPONSE read
  that the core reset meets in its data phase may end with ERROR or with a word of the link.
* In scan capture the port outputs of every domain are judged against test_clk. The bench
  releases the resets after a falling test_clk edge, since scan bypasses the reset
  synchronizers.
* Every AHB output changes only at a rising hclk edge or when hresetn asserts.
* A core reset empties the response FIFO and never adds entries, so once every response
  has been read, ``STATUS.response_level`` must read 0 in every cycle around the reset,
  including the cycles in which the hclk side takes it.

Mutants that survive
--------------------

The sign-off mutant run of commit 913cbe6 caught 27 of 30 mutants in the general draw
and 18 of 20 in control logic, which meets both bars. The five survivors still want a
better test, and stand here until they have one:

========= ===================================================== =========================================
mutant    change                                                why no run fails
========= ===================================================== =========================================
12        ``fwd_fifo`` busy term inverted                       the forward FIFO then keeps regions 0, 1
                                                                and 8 clocked, which the ports cannot see
15        response FIFO write pointer never reset               caught only when a core reset finds the
                                                                pointer off a multiple of 16, which
                                                                depends on the seed
25        line-buffer busy left out of region 8's enable        a pending count is added one or two cycles
                                                                later, and only a snapshot in exactly that
                                                                cycle would show it
101       forward FIFO ``full`` stuck at 0                      the FIFO cannot fill within the specified
                                                                clocks (75 MHz reads against 62.5 MHz writes)
107       Chien search flush ignored                            needs a one-cycle decoder clear, which no
                                                                specified input sequence gives
========= ===================================================== =========================================

Timing exceptions
-----------------

Each sign-off mode reads its own SDC, and every timing exception in it has a
written reason, the comment right above it. The tables below list every exception
with the endpoints that it covers on the routed database of run rt-3
(``build/flow/results/sky130hd/valemount_des/rtl/6_final.odb``, read only), with the
ss Liberty and the flow's SRAM view, so that you can hold each count against its
reason. ``make exception-table`` writes them with ``scripts/exception_table.tcl``,
one openroad session for each mode, into ``build/exceptions/func.tsv`` and
``build/exceptions/shift.tsv``. Its log also names the registers behind every count.

The script reads the SDC as sign-off does and holds every exception back while it
is read. It then applies the delay bounds, finds the setup and hold paths that each
exception's ``-from``, ``-through`` and ``-to`` name, and counts their endpoints
before any path is cut. A bound and the hold cut beside it are counted once each.
Case analysis is listed as a note. The script fails on an SDC line that does not
read, on an option that it does not know, on an exception that matches no path and
on an exception without a written reason.

Functional mode, ``constraints/func.sdc``. Every scan flop among these endpoints
has SCE at 0, so its D input is the one in use.

.. list-table::
   :header-rows: 1
   :widths: 7 16 16 8 29 24

   * - line
     - exception
     - from, to
     - endpoints
     - endpoint kinds
     - written reason
   * - 18
     - case analysis 0
     - ``scan_mode``
     - note
     -
     - The root muxes pass the functional clocks and the reset synchronizers are in
       use.
   * - 22
     - case analysis 0
     - ``scan_en``
     - note
     -
     - Scan flops take their functional input.
   * - 56, 57
     - max delay 13.333 ns ignoring clock latency, and false path for hold
     - from ``gpio_in[7:0]``, ``core_rst_n``, ``fwd_rst_n``, ``bc_rst_n``
     - 24 each
     - D of 13 scan flops (8 ``gpio_in`` synchronizers, 5 reset copies), RESET_B of
       the 6 reset synchronizer flops, A of the 3 reset bypass gates that
       ``scan_mode`` holds, 2 antenna diodes
     - gpio_in and the reset pins have no clock. Each path from them is bounded to
       one core_clk period and has no hold check.
   * - 60, 61
     - as above
     - from fwd_clk to core_clk
     - 40 each
     - D of 34 decoder input flops (``input_data``, ``input_header``,
       ``input_lock_start``), 5 write pointer synchronizer flops and the slot toggle
       synchronizer
     - Forward FIFO (Gray pointers, words read by the synchronized pointer) and slot
       toggle: bounded to one core_clk period, no hold check.
   * - 62, 63
     - as above
     - from core_clk to fwd_clk
     - 5 each
     - D of the 5 read pointer synchronizer flops
     - as above
   * - 69, 70
     - as above
     - from rising core_clk edges to bc_clk
     - 67 each
     - D of the 66 ``u_framer/frame_q`` flops and of the request synchronizer
     - Slot request with its held frame and the acknowledge: bounded to one core_clk
       period, no hold check.
   * - 71, 72
     - as above
     - from bc_clk to core_clk
     - 1 each
     - D of the acknowledge synchronizer
     - as above
   * - 76, 77
     - as above
     - from rising hclk edges to core_clk
     - 2,069 each
     - D of the 2,048 command queue flops (entries and head), 13 configuration
       field flops, 4 response FIFO read pointer synchronizer flops, the push,
       configuration and snapshot request synchronizers and the ``hresetn`` copy
     - Command push, configuration, snapshot, response FIFO and the hresetn copy:
       bounded to one core_clk period, no hold check.
   * - 78, 79
     - as above
     - from core_clk to hclk
     - 41 each
     - D of the 32 ``hrdata`` flops (response FIFO words and snapshot shadows), 4
       write pointer synchronizer flops, the 3 acknowledge synchronizers and
       ``push_result_q``, and SCD of ``u_ahb/index_q[2]``, the head of scan chain 0,
       from ``scan_in[0]``
     - as above, and for the chain head the comment at the scan ports: a nominal
       budget against core_clk's mean arrival keeps a bound on the paths from scan_in
       into the chain heads of the other domains.

Scan shift mode, ``constraints/shift.sdc``. Every scan flop has SCE at 1 here.

.. list-table::
   :header-rows: 1
   :widths: 7 16 16 8 29 24

   * - line
     - exception
     - from, to
     - endpoints
     - endpoint kinds
     - written reason
   * - 11, 12
     - case analysis 1
     - ``scan_mode``, ``scan_en``
     - note
     -
     - Every root mux passes test_clk, the reset pins bypass their synchronizers, and
       every flop and clock gate shifts.
   * - 27, 28
     - max delay 13.333 ns ignoring clock latency, and false path for hold
     - from ``core_rst_n``, ``fwd_rst_n``, ``bc_rst_n``, ``hresetn``
     - 2,563 each
     - RESET_B of 2,523 and SET_B of 27 scan flops, D of the first stages of the 6
       reset copies, 7 antenna diodes
     - The reset pins are held inactive through a shift. Like the functional mode's
       asynchronous inputs, they have no budget, and each path from them is bounded
       to one core_clk period and has no removal or hold check.
   * - 34
     - false path
     - to the D and DE pins of the 8,710 scan flops (14,854 pins)
     - 14,850
     - D of 8,706 and DE of 6,144 scan flops
     - While scan_en is 1 every scan flop loads SCD, so no path into a D or DE pin is
       real in this mode.

The four D pins of the last row that no path reaches are tied high (the first
stages of the three reset synchronizers and ``u_ahb/copy_settled_q[0]``). A bound
from ports without ``-to`` ends at every pin with no onward arc, so the antenna
diodes and the reset bypass gates show up as endpoints there. They carry no check.

Totals
~~~~~~

============ ========== ====================== ========== =================
mode         exceptions endpoints, counted per distinct   timed endpoints
                        exception
============ ========== ====================== ========== =================
func         16         4,494                  2,247      26,663
shift        5          19,976                 17,407     11,823
both         21         24,470                 19,654     38,486
============ ========== ====================== ========== =================

Sign-off's ``excepted_endpoints`` is the same sum over exceptions and modes, and
its ``timed_endpoints`` counts in each mode the endpoints that keep a late path
once every exception is applied. Run so-3 recorded 24,474 against 38,486. With the
constraints of so-3 the script gives 4,498 in func and 19,976 in shift, which is the
same 24,474. With the narrowed bounds below it gives 24,470, and the sign-off
timing checks on rt-3 with these constraints report the same 24,470 and 38,486.
The two figures are not parts of one whole. A bounded endpoint is still timed,
while an endpoint whose paths are all cut (the D and DE pins in scan shift) is not.
Most of the sum comes from the scan shift cut into D and DE and from counting each
bound twice with its hold cut.

Bounds narrowed to their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the functional mode the scan chains pass from one domain into the next through
lockup latches, and the path from a latch into the SCD pin of the next flop is still
timed, although SCE is 0. Written from the whole launching clock, the core_clk to
bc_clk pair and the hclk to core_clk pair each covered one of these hops, which
their reasons do not name:

* ``scan_lockup_7_0`` to the SCD pin of ``u_clock_reset/u_core_reset_in_bc/capture_q``
* ``scan_lockup_0_0`` to the SCD pin of ``u_cmd_queue/entry_q[30][59]``

Both pairs now start at rising clock edges (``-rise_from``). Every path of those
crossings starts at a rising edge, and a lockup latch opens on the falling edge, so
the pairs cover 67 and 2,069 endpoints instead of 68 and 2,070, all of them named
by the reasons. The two hops are now timed like the third hop
(``scan_lockup_7_1``, bc_clk to fwd_clk), which no exception covers. A list of D
and DE pins would narrow the bounds as well, but it must not be used. The scan swap
at the floorplan (``flow/scan_swap.tcl``) rebuilds every flop, which empties such a
list in the flow's copy of the constraints and leaves a bound and a hold cut from
the whole clock.

The core_clk to hclk pair still covers ``scan_in[0]`` to ``u_ahb/index_q[2]``,
because the scan port budget relies on it. Timed against hclk instead, that path
misses setup by about 5 ns (estimated without parasitics), since core_clk and hclk
have no common period.

Slack of the two hops in the sign-off timing checks on rt-3 with the narrowed
constraints (ns):

=================================================== ======== ======== ======== ======== ======== ========
hop                                                 ss setup ss hold  tt setup tt hold  ff setup ff hold
=================================================== ======== ======== ======== ======== ======== ========
``scan_lockup_7_0`` to ``u_core_reset_in_bc``       +0.995   +9.939   +3.092   +8.379   +3.940   +7.753
``scan_lockup_0_0`` to ``entry_q[30][59]``          +1.837   +3.173   +2.326   +3.093   +2.486   +3.115
=================================================== ======== ======== ======== ======== ======== ========

Worst slack of each mode and corner from the sign-off timing checks on rt-3
(``signoff run signoff/valemount_des.toml --only timing -j 4``), before and after
the change (ns). Apart from ``excepted_endpoints``, every item and figure of those
checks reads the same in both runs. The functional setup slack at ss ends at an SRAM
output and is an estimate, because the SRAM has a typical view only.

====== ============ ============ ============ ============ ============
mode   corner       setup before setup after  hold before  hold after
====== ============ ============ ============ ============ ============
func   ss_100C_1v60 +0.029       +0.029       +0.195       +0.195
func   tt_025C_1v80 +1.657       +1.657       +0.194       +0.194
func   ff_n40C_1v95 +2.242       +2.242       +0.091       +0.091
shift  ss_100C_1v60 +7.209       +7.209       +0.533       +0.533
shift  tt_025C_1v80 +9.949       +9.949       +0.207       +0.207
shift  ff_n40C_1v95 +11.101      +11.101      +0.105       +0.105
====== ============ ============ ============ ============ ============

The script was seen to fail on three copies of ``constraints/func.sdc``, each with
one line added at the end: a ``set_false_path -from_clock``, which it cannot parse,
a ``set_false_path`` from core_clk to ``phy_tx_data[0]``, which matches no path, and
a ``set_max_delay`` with a missing bracket. Each run ended with ``FAIL``, the file
and line, and exit status 1.

False paths inside one clock
----------------------------

One false path lies inside one clock, and it rests on the scan flops' function: a
``sky130_fd_sc_hd__sdfrtp``, ``sdfstp`` or ``sdfxtp`` loads ``SCE ? SCD : D`` and a
``sedfxtp`` loads ``SCE ? SCD : (DE ? D : Q)``, and ``scan_en`` drives every SCE pin.

* The shift constraints (``constraints/shift.sdc``) cut every path into the D and DE
  pins of the scan flops, inside test_clk. With ``scan_en`` at 1 the next state
  depends on SCD alone. ``scripts/scan_shift_sim.sh`` shows it on the final netlist:
  it shifts patterns through all eight chains with the functional inputs driven by
  noise and checks every bit at ``scan_out``.
