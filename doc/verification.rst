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
