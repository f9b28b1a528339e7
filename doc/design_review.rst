Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each row gives the failing case, its severity, the fix
taken into the specification (or the reason for none) and the test or run that
covers it. Rows R1 to R10 come from the first review of the plan, and rows S1 to S6
from a second reading of the plan and the requirements, and rows G1 to G8 from the
review of the clock gates that release 1.2 adds for power. Rows M101 and M107 record
logic that no specified input reaches, found by mutants that survive sign-off's
mutant check. Rows V1 to V6 come from the review of the 90 MHz speed grade of release
1.3 against the 1.2 constraints and the figures of rt-15, and rows C1 to C4 review the
RTL, flow and constraint changes that it and the before run (``runs/before-90.rst``)
led to. Bench runs are named by their plusargs (``doc/verification.rst`` lists them).
Runs so-14 and so-15 are the sign-off runs of the layout run rt-18 at 75 MHz and 90 MHz.
Rows D1 to D4 come from the review of the compact outline (release 1.4) against the
requirements, the locked limits and the scripts and figures of release 1.3, and rows K1
to K7 review the flow and script changes that the derivative brought. Rows K8 and K9 come
from release 1.4.1, which rebuilt both outlines (rt-25 compact, rt-26 L). Rows E1 to E4 come
from release 1.5, which mends four RTL defects (commit 5455c9b), and rows E5 to E8 from its
layouts rt-27, rt-29, rt-31 and rt-32 (L) and rt-28 and rt-30 (compact). The compact outline's
first layout is rt-20 and its release layout rt-24, with the sign-off runs so-24 (75 MHz)
and so-25 (90 MHz); rt-22 and rt-23 were stopped (``runs/rt-23.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Lock is gained in mid-stream, or an uncorrectable codeword holds a packet
       header. Nothing marks where the next packet starts, so the demux reads pixel
       words as headers and every channel stays lost.
     - First-header pointer in the uncoded header word, under the header check. The
       header word crosses the forward FIFO with a flag, and the demux restarts at the
       pointer after lock, an uncorrectable codeword, a failed header check or a
       sequence gap.
     - ``test=errors``: lock in mid-packet, uncorrectable codeword holding a header,
       corrupted header word, sequence gap, each resuming on the next frame with the
       dropped line counted.
   * - R2
     - high
     - Channels interleave line packets. A line that waits behind another drain
       overflows its buffer with TREADY high, and a 2,048-pixel line leaves nothing
       free.
     - A line is sent whole, the least line gap is specified (16 link words), and
       interleaved lines are a listed overflow case.
     - ``test=workload`` (no drop, counter read back as 0), ``test=backpressure``
       (interleaved lines dropped and counted, 2,048-pixel lines at the least gap).
   * - R3
     - high
     - Macros flush with the core edge bury used SRAM pins under the blocked metal,
       and one facing rule cannot suit both rows.
     - No macro flush (40 um to the core edge, 60 um between macros), lower row R0 and
       upper row MX, outline re-budgeted.
     - Floorplan check in CI (keep-outs, orientation, channels, top-edge offsets).
       Global routes grt-1 and grt-2 overflowed over the SRAM pins facing up until each
       row got its own offset (0.8 um for R0, 1.74 um for MX). With 20% of the tracks
       in reserve a few routing cells on those edges still overflowed by one track
       (rt-2); with 10% global route had none. The routed layouts rt-2 and rt-3 pass
       sign-off's routing check (no open, no short, no router violation) and LVS.
   * - R4
     - high
     - hresetn through a synchronizer leaves the slave in reset during the first
       address phase after release, so that transfer is lost.
     - The hclk logic takes hresetn directly, timed as an hclk input with recovery and
       removal checks. Only its copies in other domains are synchronized.
     - ``test=reset_all``: a write and a read in the first address phase after
       hresetn rises, checked by read-back.
   * - R5
     - medium
     - hresetn alone: its core copy clears a synchronizer stage and an edge register
       at slightly different times, and a glitching push strobe pushes half an entry
       into a queue that is not reset.
     - Every crossing ends in single registers cleared to idle, and (with S2) every
       foreign copy is synchronized on both edges and applied as a synchronous clear.
     - ``test=reset_alone`` and ``test=reset_sweep``: each reset alone with every
       crossing idle, with a transfer in flight, and swept over every handshake,
       checking for no spurious push, slot, valid or counter step. Both pass on the
       synthesized and the final netlist too, and sign-off's crossings check finds the
       listed structure at every crossing of the routed netlist (so-2 and so-3).
   * - R6
     - medium
     - Back-to-back configuration writes change the held fields while the core copies
       them, so a value that was never written is applied.
     - Configuration crosses by request and acknowledge, and a write waits while the
       previous update is unacknowledged.
     - ``test=registers``: back-to-back writes of CONFIG and CLOCK_GATE, read-back
       and the effect in the core.
   * - R7
     - medium
     - The workload detunes clocks faster than their constrained periods, which the
       power check refuses.
     - Clocks are only slowed (fwd_clk 16.00 to 16.08 ns, bc_clk 40.0 to 40.2 ns).
     - The bench checks its own periods edge by edge in every run. Sign-off's power
       check accepted the workload's clocks on the routed netlist (so-2 and so-3:
       every clock at or slower than its period, 142.7 mW in so-3).
   * - R8
     - medium
     - Trunks matched by stage count leave 0.32 to 0.50 ns of skew between the legs
       at the slow corner, and the leaf trees are not balanced against each other.
     - Trunks matched by delay at the slow corner: each region's trunk takes as few
       stages as reach its tap, the latest region sets the target, and the others get
       stages and padding load until trunk plus leaf delay is equal. The padding is
       set again on the built leaf trees, and the match is checked at the fast corner
       (specification, Clocking and clock gating).
     - ``scripts/clock_report.tcl`` at every corner and mode in ``make signoff``.
       With the routed parasitics of rt-3 the skew over both legs was 0.494 ns at ss,
       0.299 ns at tt and 0.198 ns at ff, in both modes' runs of the report (so-3). In
       rt-5, whose leaf trees are split further for the clock-pin slew at tt, it was
       0.604 ns at ss, 4 ps over the limit, 0.364 ns at tt and 0.234 ns at ff (so-4).
       The trunk is now balanced on trial trees split as the flow splits them, and the
       SRAM clock pins have a buffer each (``runs/rt-6.rst``): 0.503 ns at ss,
       0.292 ns at tt and 0.199 ns at ff in rt-7 (so-7), insertion 3.397 ns at ss.
       Release 1.2 adds eight bank regions with a routing allowance and the SRAM port
       gates (``runs/rt-15.rst``): 0.415, 0.242 and 0.164 ns of skew and 3.447 ns of
       insertion at ss in rt-15 (so-10).
   * - R9
     - medium
     - The unit estimates sum to about 30,200 cells, so ``CMD_QUEUE_DEPTH`` alone
       cannot reach 37,000.
     - The count is measured per unit at the first synthesis, the depth is set within
       16 to 64, and the planned size is corrected if still off. Nothing is padded
       or cut.
     - Cell count report of the first synthesis (``runs/``).
   * - R10
     - none
     - The locked ``cells`` is 74,000, twice the planned 37,000.
     - None. The figure sets only the size check's ceiling, and synthesis settings
       move the count by up to 1.8 times. The planned size stays 37,000.
     - none
   * - S1
     - high
     - A three-symbol error decodes to a different valid codeword (about 12.7% of
       them) and shortens a video packet. The demux then reads pixels as headers on a
       clean link, and none of the restart events occurs.
     - The demux compares its expected next header position with the first-header
       pointer in every frame and restarts on a mismatch (restart event 5).
     - ``test=errors``: three-symbol errors that decode to another codeword, and a
       first-header pointer that disagrees with the parsed stream, with recovery at
       the next frame and ``pointer_mismatches`` counted.
   * - S2
     - high
     - A foreign reset copy clears an active push strobe asynchronously just before
       a core edge, so the queue's write pointer moves and its count does not.
     - Foreign copies are synchronized on both edges and applied as synchronous
       clears. Requests are four-phase levels, so a cleared request reads as idle.
     - ``test=reset_sweep``: hresetn alone swept over each cycle of a push handshake,
       the queue checked by the frames that follow.
   * - S3
     - medium
     - Software clears a region's clock while a command waits for the queue's
       acknowledge, and the AHB write hangs. A cleared output-port clock would repeat a
       beat.
     - A set ``CLOCK_GATE`` bit only permits gating of an idle region. Pending
       transfers keep the clock on, and any synchronized request restarts it.
     - ``test=registers`` and ``test=workload``: permits set and cleared in
       mid-traffic, with port traffic checked against the model.
   * - S4
     - medium
     - The uncorrectable flag arrives after the bad codeword's words have been
       released, so corrupt pixels are already sent.
     - Each codeword is held until its Chien search has ended, and the flag
       accompanies its first word. The delay buffer is sized for it (about 74 words).
     - ``test=errors``: an uncorrectable codeword inside an open line drops the line
       before any of its beats is sent.
   * - S5
     - medium
     - An uncorrectable codeword covers an I2C packet between video packets of a line.
       The demux drops the I2C packet, keeps the line open and commits it without the
       lost pixels.
     - Every restart drops every open video line whatever packet is open, and video
       is ignored until a line start. Line start and line end are header flags.
     - ``test=errors``: the line is dropped and counted, the next line is sent whole.
   * - S6
     - medium
     - Nine I2C responses arrive while software reads none, and the 8-entry FIFO has no
       defined outcome.
     - The demux never stalls. A response that finds the FIFO full is dropped,
       counted, and flagged in ``CORE_STATUS`` until the next snapshot.
     - ``test=errors`` and ``test=registers``: ten responses between two snapshots,
       the ninth and tenth dropped, counted and flagged.
   * - G1
     - high
     - A port gate's enable one cycle late: a write is lost (its data never reaches the
       array) or a read returns the word of the previous access.
     - The enable is the port's select itself, the signal that the macro samples at
       the same edge, so the gate and the macro see the same cycle.
     - Gating probe (``tests/gating/gating_probe_tb.sv``, ``make gating-probes``):
       at every edge of the line buffer's clock each port clock rises exactly when its
       select is low, in all 11 runs. The bench's line checks catch a lost write or a
       stale read.
   * - G2
     - medium
     - An enable held by a reset: the regional enable flops reset to 1 (clock on),
       and a port gate that kept its enable through a reset would clock the macro
       with no access.
     - A port gate's enable is the select, which every core reset clears, so no port
       clock runs in reset. The regional gates keep their reset value of 1.
     - Gating probe in ``test=reset_alone``, ``test=reset_sweep`` and
       ``test=reset_all``: no port clock edge while core_rst_n is low.
   * - G3
     - medium
     - A core reset in mid-access clears the select while the port clock is high.
     - The gate's latch holds the enable through the high phase, and the macro has
       sampled at the rising edge, so the access completes at the falling edge as
       without the gate (specification, Clocking and clock gating).
     - Gating probe in the reset runs: the contract holds in the cycles around each
       reset; the bench's reset runs check the lines after it.
   * - G4
     - medium
     - The first access after each reset must get its edge although every gate was
       closed through the reset.
     - The select opens the gate's latch in the low phase before the edge of its
       cycle, with no registered stage in between.
     - Gating probe: the first select after each reset release meets a port clock
       edge in the same cycle, in the three reset runs.
   * - G5
     - high
     - Scan shift with a closed gate: the macro's inputs see no clock and the chains
       through region logic stop.
     - Every gate, the port and bank gates included, is an ``sdlclkp`` whose SCE is
       ``scan_en``.
     - Gating probe in ``test=scan_capture``: every gate output follows its clock while
       scan_en is 1. ``scripts/scan_shift_sim.sh`` shifts every chain on the final
       netlist.
   * - G6
     - high
     - A write into the codeword delay buffer lands in a bank whose clock is off, after
       the pointer steps over a bank boundary, wraps from entry 73 to 0, or is cleared
       by a flush or an abort.
     - Each bank's term covers the pointer in the bank, on the entry before it, and for
       bank 0 a clear, and is gated by a FIFO word taken in the cycle, which every
       write in the next cycle needs.
     - Gating probe: every write into entry i meets an edge of bank i/10 (all runs).
       ``test=errors`` (clears and aborts in traffic) and ``test=workload`` check the
       decoded words.
   * - G7
     - medium
     - Region 8 runs only after an event. An event whose source region stops with its
       pulse register set would be counted in every cycle.
     - Each source region's busy term keeps its clock for the cycle after its pulse,
       so every pulse lasts one cycle, as before. The sums are registered on the free
       root.
     - Probe bench (``tb/valemount_des_probe_tb.sv``): region 8 runs whenever a count is
       pending. ``test=registers`` and ``test=errors`` read the counters back.
   * - G8
     - medium
     - The gates and their enables on the synthesized and final netlists from random
       starts, where an enable that is unknown or wrongly mapped would show.
     - None needed in the design.
     - Sign-off's gatesim: the 11 runs on both netlists from three random starts and
       from all ones. Nothing at the ports or registers changes, so the interface
       specification (``doc/interface.rst``) is unchanged.
   * - M101
     - none
     - The forward FIFO's ``full`` flag is logic that no specified input reaches. The
       decoder takes a waiting word in every core_clk cycle (75 MHz) against at most one
       write per fwd_clk cycle (62.5 MHz), and region 0 wakes on the synchronized write
       pointer, so the 16-word FIFO never fills. Mutant 101 (``full`` stuck at 0)
       survives the mutant check for this reason.
     - None. The flag stays, because it keeps the FIFO consistent if core_clk ever runs
       slower than fwd_clk, which the specification does not allow.
     - Probe bench (``tb/valemount_des_probe_tb.sv``): no forward word meets a full
       FIFO in any of the 11 runs. The probe fails with core_clk at 20 ns.
   * - M107
     - none
     - The decoder's one-cycle clear (a header inside a codeword) is logic that no
       specified input reaches. The aligner writes whole frames, the forward FIFO never
       drops a word, and a fwd reset clears the decoder for its whole length. Only a
       one-cycle clear in the last cycle of a Chien search would let a stale result
       stand, so mutant 107 (the search's ``flush`` left out of ``lane_valid``)
       survives.
     - None. The clear stays as the decoder's guard against a broken frame count.
     - Probe bench: no one-cycle clear in any of the 11 runs. A core_clk at 20 ns gives
       45 of them in the workload run, none in the last search cycle.
   * - V1
     - high
     - ``hresetn`` went from its pin straight into the core_clk synchronizer. Its
       arrival is the 10 ns AHB input budget plus 0.59 ns of path, which left
       +0.414 ns under the 13.333 ns bound in rt-15 and fails by 1.808 ns under
       11.111 ns on any layout.
     - The core copy starts at an hclk register (``u_clock_reset.hresetn_hclk_q``),
       cleared with hresetn and set on the first hclk edge after its release, and then
       passes the 2-stage synchronizer on core_clk. It is released one hclk cycle
       (20 ns) later than in 1.2, and the AHB logic still takes the pin. The sign-off
       crossing entry names the synchronizer from that register, and the Resets sections
       of the specification and the interface state the extra cycle for both grades.
     - Functional setup at ss at 11.111 ns on the routed layout (rt-18, so-15). The
       bench's reset runs (``test=reset_alone``, ``test=reset_sweep``,
       ``test=reset_all``) at both periods (so-14, so-15). ``make reset-probe``
       (``tests/reset/hresetn_copy_tb.sv``), a probe of the core copy against the pin.
   * - V2
     - high
     - The 1.2 bounds into bc_clk and from hclk into core_clk start at rising edges
       only, so the functional-mode hops through the scan lockup latches (falling-edge
       launch) are timed by edge pairs of asynchronous clocks. At 11.111 ns, core_clk
       fall to bc_clk rise leaves about 1.1 ns, under bc_clk's 1.2 ns setup uncertainty,
       and hclk fall to core_clk rise 0.5 to 1.0 ns. Narrowing fwd_clk to core_clk the
       same way would leave near zero.
     - Every crossing, the lockup hops included, is bounded to one core_clk period of
       the grade from either edge of the launching clock, with no hold check. The
       comment in ``constraints/func.sdc`` names the hops that the bounds cover.
     - Functional setup at ss, tt and ff at 11.111 ns (so-15) and at 13.333 ns (so-14)
       on rt-18. The exception table per mode for both grades (``make exception-table
       GRADE=75`` and ``GRADE=90``).
   * - V3
     - high
     - ``constraints/shift.sdc`` bounded the held reset inputs at 13.333 ns, above the
       longest bound of the 90 MHz limits (11.111 ns), which the sign-off command checks
       in every mode.
     - The bound is one core_clk period of the grade: 11.111 ns in
       ``constraints/shift_90.sdc``, 13.333 ns in ``constraints/shift.sdc``. The worst
       of these paths had 6.686 ns of slack under 13.333 ns in rt-15, more than the
       2.222 ns that the shorter bound takes.
     - The sign-off command's constraint checks in both configurations (so-14, so-15),
       and shift setup at ss, tt and ff in so-15.
   * - V4
     - medium
     - A before run at placement has ideal clocks, so the gate enables (capture near
       the root, launch at the leaves, about 2.7 ns apart at ss) look about 2.7 ns
       better than they are, and the classes are ranked wrongly.
     - The before column is the routed 1.2 database (rt-15) with its ss SPEF, timed
       with propagated clocks at 11.111 ns. Placement runs only judge later changes.
     - ``runs/before-90.rst`` (``scripts/class_report.tcl``): worst -1.929 ns, TNS
       -64.847 ns, 79 endpoints under 0 in three classes (gate enables, ``hresetn``,
       ``m_axis_tready``).
   * - V5
     - medium
     - The sign-off script, slot latency, worst paths, hand-off views and power report
       read the 75 MHz constraints, period and configuration. Two clean builds in one
       build folder would overwrite each other, and the 90 MHz column would carry
       75 MHz figures.
     - Every script of the project's own takes the grade (``GRADE=75`` or ``GRADE=90``),
       and ``make signoff`` runs both. One layout in one build folder is judged by both
       configurations, each writing to a folder of its own.
     - Both configurations' ``report.json`` name the same GDS (so-14, so-15). The slot
       latency and power runs of the 90 MHz grade are made at 11.111 ns.
   * - V6
     - low
     - 3% of 11.111 ns is 0.3333 ns, and a limit of 0.333 ns would allow 0.3 ps less.
     - The 90 MHz limits give core_clk a setup uncertainty of 0.334 ns, and
       ``constraints/func_90.sdc`` sets the same.
     - The sign-off command's constraint check (so-15).
   * - C1
     - high
     - ``m_axis_tready`` arrives 6.0 ns after core_clk and went through the output
       register's choice between the skid buffer and the arriving beat into its data
       and control flops. The worst had +0.705 ns at 13.333 ns and -1.451 ns at
       11.111 ns on rt-15, with 75 endpoints under 0 (``runs/before-90.rst``).
     - TREADY only enables the output register, and the next beat and its tag are
       chosen from registers alone (the skid buffer's count and the fetched beat). The
       port behaves as in 1.2 cycle for cycle.
     - Equivalence check of the output port against release 1.2
       (``scripts/equiv_check.sh``). The locked bench at both periods on the RTL and on
       the synthesized and final netlists (so-14, so-15). Functional setup at ss on
       rt-18.
   * - C2
     - high
     - The enable flops of the 17 regional gates are clocked at the root, and the
       registers that feed their terms are leaves, so every path into them loses about
       2.7 ns (clock skew -2.745 ns on the worst path of rt-15). The line buffers'
       enable term had +0.227 ns at 13.333 ns (so-10) and fails by 1.929 ns at
       11.111 ns, with two more at -0.753 and -0.711 ns.
     - The enable flops are clocked through a chain of delay cells to 0.5 ns before the
       trunk's target at ss (``flow/clock_trunk.tcl``), among the leaves that feed
       them, and earlier than the earliest of them, for hold. The gates stay at the
       root, and the short path from each enable flop to its gate takes the
       difference.
     - ``scripts/clock_report.tcl`` at every corner and mode on rt-18 (gate arrival
       within 1.2 ns, insertion, skew and gated share), and the tree step's line for
       the chain. Functional setup and hold at ss, tt and ff in both configurations
       (so-14, so-15).
   * - C3
     - medium
     - The scan chains also pass between the fwd_clk, bc_clk and hclk chains through
       lockup latches, where no functional path and no bound exist, so those hops are
       timed by edge pairs of asynchronous clocks. On rt-15 at 11.111 ns the hop from
       bc_clk through ``scan_lockup_7_1`` into the forward FIFO's read pointer
       synchronizer had +1.142 ns, a figure set by the edge pair, not by the path.
     - Every path between two of fwd_clk, bc_clk and hclk takes the bound of one
       core_clk period of the grade with no hold check, like the crossings to and from
       core_clk.
     - The exception table per mode for both grades on rt-18. Functional setup at ss,
       tt and ff in both configurations (so-14, so-15).
   * - C4
     - low
     - The grades share their constraint files. ``constraints/func_90.sdc`` and
       ``constraints/shift_90.sdc`` set the period and source ``constraints/func.sdc``
       and ``constraints/shift.sdc``, which fall back to 13.333 ns. A grade file that
       lost its period would judge the 90 MHz grade at 13.333 ns, and a flow that read
       the 75 MHz file would close the layout at 13.333 ns, which only the 90 MHz
       sign-off would show.
     - Each grade file sets the period before it sources the common file, and
       ``constraints/flow.sdc`` reads ``constraints/func_90.sdc``. Each configuration's
       limits hold core_clk's period and the longest bound of its grade, which the
       sign-off command compares with the constraints.
     - The sign-off command's constraint checks in both configurations (so-14, so-15).
       The exception tables of both grades list every bound at its grade's period.
   * - D1
     - high
     - The same cells, taps and macros over the cut L's core (5.338 mm2) give 51.9% at
       the floorplan, while the floorplan check held every layout to the L's window of
       43 to 47% at the floorplan and at most 52% placed.
     - The 45% start belongs to the L, which stays built and signed off. The compact
       outline has its own windows, 50 to 54% at the floorplan and at most 56% placed
       (53.8% routed in rt-20), and ``scripts/check_floorplan.py`` takes the outline's
       name and checks the die polygon against the outline's.
     - The floorplan check on both outlines in CI at placement and in ``make signoff`` on
       each routed database. CI also checks each placed database against the other
       outline's windows and passes only if the outline and the utilization fail there.
   * - D2
     - medium
     - Moving every left-edge pin down with the upper leg puts core_clk at y = 929.9 um,
       10 um under the top of the channel-1 upper SRAM. The gate bank built at the pin's
       height would land on the macro, legalization would move about 30 clock cells, and
       the trunk's balance would be lost.
     - The test pins, core_clk and the GPIO inputs keep the L's heights (core_clk at
       1,199.86 um, the bank from 1,156 um), and only the AHB run's pitch shrinks from
       10.88 to 9.52 um to fit under the top edge.
     - The floorplan check's core_clk window (1,000 to 1,250 um on the compact outline),
       its gate bank item (every bank cell at least 5.5 um above the upper SRAM row and
       within 300 um of core_clk; seen to fail with one gate moved to 900 um) and the
       gate arrival in the clock report (rt-20: 0.808 ns at most).
   * - D3
     - high
     - A cut of 270 um moves the block's origin 270 um against the abutted PHY.
       270 = 9 x 27.2 + 25.2, so every met5 strap falls 2.0 um off the chip's line of
       its net, and the notch's edge falls off the row grid and the vertical edge's pins
       off the track grid.
     - The cut is 272.0 um: 10 strap pitches, 100 rows and 400 met3 tracks. The bottom
       leg is 1,078.0 um high and the box 3,100 x 2,383 um (7,387,300 um2, under the
       ceiling of 7,400,000 um2).
     - ``make handoff`` runs ``scripts/check_outline.py`` on the abstract against the
       L's met5 pins and PHY pins (``flow/outline_reference.json``, from rt-18's
       abstract): the compact abstract's straps moved up by 272.0 um lie on the L's lines
       of the same net, and every PHY pin keeps its layer and offset from the notch's
       inner corner. Seen to fail at a shift of 0 and of 270 um.
   * - D4
     - medium
     - Release 1.3 meets the 3.5 ns insertion at ss by 50 ps only with three corrections
       taken from earlier routing (banks +0.25 ns, region 2 +0.16 ns, region 6 -0.07 ns).
       A compact trunk built with none, or with the L's, misses on its first layout.
     - The tree step starts from the L's corrections as estimates. The first routed
       compact layout (rt-20) measures each region's routed latest sink against the tree
       step's estimate, and ``make trunk-corrections`` writes the compact outline's own
       corrections, with which the layout is rebuilt from the tree step.
     - rt-20 with the L's corrections: insertion 3.443 ns, skew 0.636 ns at ss (fails;
       region 2 routed 0.46 ns earlier than estimated, against 0.18 ns on the L). The
       table of estimated and routed sinks per region in ``runs/rt-20.rst``. rt-22 with
       every measured correction: 3.379 ns and 0.383 ns. The clock report at ss, tt and
       ff on rt-24.
   * - K1
     - medium
     - The L's scripts placed the PHY pins, the trunk's allowances and the hand-off and
       sign-off files at the L's coordinates and folders, so a second outline would have
       moved its PHY pins against the notch, taken the L's allowances and overwritten the
       L's build.
     - ``OUTLINE=l`` or ``compact`` selects the outline file, the build folder
       (``build/`` or ``build/compact/``) and the sign-off configurations. ``flow/pins.tcl``
       places the PHY pins from the notch corner that it finds in the die polygon, and
       the trunk script reads ``flow/trunk_OUTLINE.tcl``.
     - rt-21: the L built with the scripts of release 1.4 through global route equals
       release 1.3 (databases byte for byte through the tree step, DEF and route guides
       after global route). The floorplan check's PHY pin offsets on both outlines.
   * - K2
     - low
     - The configurations of both grades shared one ``[files]`` table, so a compact
       configuration could not name its own build.
     - ``[files]`` and the SRAM LEF moved to ``signoff/valemount_des_files.toml`` and
       ``signoff/valemount_des_compact_files.toml``, and each configuration includes the
       one of its outline beside the shared settings.
     - ``signoff lock`` and the sign-off runs of all four configurations on one checkout
       (release runs).
   * - K3
     - low
     - ``make signoff`` ran the two grades' sign-off runs one after the other, about 45
       minutes of a clean run.
     - The two runs go side by side, and with ``SIGNOFF_RECORD=1`` a step checks that each
       left its rows in ``runs/signoff.csv``.
     - rt-24's ``make signoff``.
   * - K4
     - low
     - The band's density screen would cover the 134 um left over the far upper SRAM row,
       where the write pins, the rx input buffers and the trunk need the room.
     - ``DECODER_SCREEN = 0`` in ``flow/outline_compact.mk``; the L keeps its screen.
     - Global route of rt-20, rt-22 and rt-24 with no overflow.
   * - K5
     - medium
     - With every measured correction (rt-22) the SRAM branches came out as late as the
       registers, and the SRAM read from the falling edge into the output register, with
       +0.071 ns at 90 MHz in rt-20, lost its margin (+0.06 ns without the derate in
       rt-22).
     - The SRAM branches keep no allowance (``scripts/trunk_corrections.py``); the
       register regions take theirs.
     - Functional setup at ss in so-25 (rt-24): +0.039 ns on the SRAM read, +0.061 ns on
       ``m_axis_tready``.
   * - K6
     - medium
     - After global route only drivers of strength 0 and 1 were sized up. In rt-20 a
       ``buf_2`` on a 320 um net and an ``a21oi_2`` in the output port's channel read 0.99
       and 0.85 ns at sign-off (limit 0.75 ns).
     - ``WEAK_DRIVER_STRENGTHS = 0 1 2`` on the compact outline: strength 2 goes to 4 where
       its loads see more than 0.45 ns (1,033 drivers in rt-24, against 561 in rt-20).
     - The sign-off command's slew check at ss in both modes (so-24, so-25): the buf_2 net
       passes, and the a21oi_2 net still reads 0.841 ns at its four pins, listed in
       ``signoff/pending``.
   * - K7
     - high
     - Global route of rt-23 stopped with four cells over by one track at the SRAMs' top
       edges, on the placement that rt-20 and rt-22 had routed with none: the 10% track
       reserve rounds a cell's single vertical track down to none.
     - No track reserve on the compact outline (``SRAM_EDGE_FULL_TRACKS``). Taking the
       reserve off the cells along the SRAM edges alone overflowed in 61 places.
     - Global route of rt-23's tree rerun with each fix, and of rt-24 (no overflow).
       Detailed routing and the sign-off command's routing and DRC checks on rt-24.
   * - K8
     - high
     - The weak-driver screen ran once, after ``repair_design``. The timing repair then
       removed the ``buf_2`` behind ``u_output/_1294_`` (``a21oi_2``), whose net went from
       0.26 to 0.72 ns in the estimate and routed at 0.841 ns (so-24, so-25). 171 weak
       drivers were over the screen at the end of rt-24's global route.
     - The screen runs again after the timing repair and after antenna repair, until none
       is over, a sized driver stays screened, and the stage fails if one that can still be
       sized is left over (``runs/rt-25.rst``).
     - grt-5 (the trace), grt-6 (the check failing on both outlines), grt-9, and the slew
       check of the sign-off command on rt-25 and rt-26 (so-30 to so-33): no pin over at any
       corner, the net at 0.479 ns at ss.
   * - K9
     - medium
     - The compact outline closed 90 MHz at +0.039 ns against +0.282 ns on the L. The SRAM
       read into the output register lost 1.06 ns on the pair ``dout1[22]`` to
       ``m_axis_tdata[54]``, 0.42 ns of it in the unbuffered ``a21oi_2`` of K8. The
       ``m_axis_tready`` class has the same geometry on both outlines and differs by the
       clock leaf of each count bit (0.019 ns averaged over the ten bits).
     - The fix of K8. No floorplan, pin or placement change, since the outlines place the
       SRAMs, the AXI pins and the TREADY path at the same coordinates.
     - STA of rt-24 and rt-19 at 90 MHz with the sign-off parasitics (``runs/rt-25.rst``),
       and setup at ss in so-33: +0.065 ns, the SRAM read pair no longer the worst.
   * - E1
     - high
     - A first_header of 128 to 254 inside a long packet counted as a pointer mismatch and
       restarted the demux, which dropped the fill packet and the open line. The demux
       compared the field as itself; only 255 meant none. The reference model did the same.
     - The demux reads bit 15 as none (values 128 to 255), in the pointer check as in the
       resume rule, and so does the model.
     - Part pointer_high of ``+test=mends +seed=13`` (``doc/verification.rst``, Mended
       defects).
   * - E2
     - medium
     - A line dropped for room was counted again in ``lines_dropped_error`` when a restart,
       a repeated line start or a packet of a disabled channel aborted it, since the demux
       still held it open.
     - An abort counts only where the line buffer still holds the line (``line_held``, open
       and not discarded), wherever the abort comes from.
     - Part overflow_abort, all three cases.
   * - E3
     - high
     - fwd_rst_n alone could send a back frame in no slot: it cleared the slot toggle at once,
       and the core masked the edge with its own copy of the reset through a separate
       synchronizer, which could arrive a cycle later. The forward FIFO's write pointer and
       the response FIFO's pointers crossed the same way (a reset of one side moved a
       pointer under the running far side).
     - The toggle and the FIFO pointers are cleared only by joint resets, asserted while the
       far side's reset is asserted too. A reset of one side alone is answered by the far
       side's clear, which takes the synchronized pointer. A pointer that a reset of its
       neighbours can cut short is held in Gray code alone.
     - Part fwd_reset_slot with the probe bench's skew of 1, 3 and 6 ns, and the probe bench's
       FIFO models.
   * - E4
     - medium
     - The snapshot shadows and the push result were cleared by the core reset while the AHB
       slave could still take them without a synchronizer, so a read could return a mixture.
     - They have no reset. The valid flag masks the shadows until the next snapshot.
     - Part snapshot_reset_read with the probe bench's sampling-window monitor.
   * - E5
     - high
     - The layouts of the mended RTL missed targets that release 1.4.1 met: setup at 90 MHz
       on the SRAM read into the output register (L -0.046 ns, compact -0.124 ns),
       core_clk insertion (3.668 and 3.551 ns) and skew on the L (0.774 ns), and clock-pin
       slew at tt on the compact outline's framer (158 ps).
     - The flow of commit de839f9 (``runs/rt-29.rst``): a branch net of the tree builder
       whose loads lie in groups more than 200 um apart gets a clone of its buffer for each
       group, the leaf nets of every tree are split, the trunk trim ends on the smaller
       padding count, the trunk allowances come from rt-27 and rt-28, and global route
       repairs setup to a 0.4 ns margin against the constraints read again. The L's
       insertion needed rows E6 and E7 as well, and still misses it (row E8).
     - rt-29, rt-30, their clock reports and the sign-off runs so-42 to so-45.
   * - E6
     - medium
     - Regions whose leaf trees the split rebuilt were given no trunk allowance, on the view
       that their measured shift belonged to the old trees. Region 6 of the L routed
       0.139 ns earlier than its estimate against a median of 0.315 ns on rt-29, much as on
       rt-27 (0.184 against 0.330 ns), so its shift belongs to its place in the output
       port's channel, and the L missed core_clk insertion (3.564 ns).
     - The L's allowances come from rt-29 with no region kept at zero (commit 38923db):
       region 6 +0.18 ns. In rt-31 region 6's latest sink routed at 3.284 ns.
     - rt-31 (clock report at ss, ``runs/rt-31.rst``).
   * - E7
     - medium
     - Global route took region 15's tap net of the L 250 um round a crowded stretch of the
       channel after the timing repair (rt-31a), so the region's sinks read 0.137 ns later
       than in rt-29 at global route, which the trunk allowances do not foresee.
     - The L's global route ends with a trim that takes trunk padding off a region whose tap
       arrives late on the global routes against the placement estimate (commit df068c7,
       ``flow/global_route_detours.tcl``).
     - rt-31a and rt-31 (clock report on the global routes and at ss routed).
   * - E8
     - medium
     - The trunk allowances are good to about 0.1 ns, as much as the margin under the
       insertion limit, and a padding cell is worth about twice as much routed as in the
       tree step's estimate. rt-31's first routing gave region 9 two cells more than rt-29,
       and its latest sink at 3.511 ns set core_clk insertion.
     - The L's routing ends with a trim on the routed layout (commit 8ee4978,
       ``flow/route_trunk_trim.sh``): a region more than 0.06 ns later than the median
       region on the extracted routes gives up padding cells, and their wire branches are
       cut from the routed trunk net without a router. On rt-31's routes it took two of
       region 9's four cells off. A first trial with the detailed router (``eco/route_trunk_trim/``
       at commit f37fee0, rt-31c) and two more (rt-32a, rt-32b) were not kept: the router
       stopped on pins without access point, and it read the double-spacing clock nets' own
       jogs as spacing faults and routed those nets again, or wrote them back at the
       default width.
     - rt-32: core_clk insertion 3.439 ns at ss, skew 0.463 ns (``runs/rt-32.rst``).
