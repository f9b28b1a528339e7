Valemount-DES interface
=======================

This page gives what you see at the ports and registers of ``valemount_des``, enough
to drive and check the block from outside. The link framing, the packet rules and
the pipeline are in the specification (``doc/plan.rst``).

The block comes in two speed grades, with core_clk at 75 MHz (13.333 ns) or at 90 MHz
(11.111 ns). Everything on this page holds for both, cycle for cycle, and the port
budgets are the same in ns. Where a time depends on the core_clk period, it is given
for both grades.

Ports
-----

================= ==== ===== ============ ======================================================
port              dir  width clock        function
================= ==== ===== ============ ======================================================
core_clk          in   1                  core clock, 75 or 90 MHz by speed grade
core_rst_n        in   1                  core reset, active low, asynchronous assertion
hclk              in   1                  AHB clock, 50 MHz
hresetn           in   1     hclk         AHB reset, active low, released on an hclk edge
ahb_hsel          in   1     hclk         slave select
ahb_haddr         in   12    hclk         byte address
ahb_htrans        in   2     hclk         transfer type
ahb_hwrite        in   1     hclk         write
ahb_hsize         in   3     hclk         transfer size, only 2 (32 bits) is served
ahb_hburst        in   3     hclk         burst type, not used
ahb_hprot         in   4     hclk         protection, not used
ahb_hwdata        in   32    hclk         write data
ahb_hready        in   1     hclk         previous transfer complete
ahb_hreadyout     out  1     hclk         transfer done
ahb_hresp         out  1     hclk         1 for ERROR
ahb_hrdata        out  32    hclk         read data
test_clk          in   1                  scan clock, 25 MHz
scan_mode         in   1     static       1 selects test_clk and bypasses reset synchronizers
scan_en           in   1     test_clk     1 shifts the scan chains
scan_in           in   8     test_clk     scan chain inputs
scan_out          out  8     test_clk     scan chain outputs
gpio_in           in   8     none         GPIO inputs, sampled by the core
fwd_clk           in   1                  forward word clock, 62.5 MHz
fwd_rst_n         in   1                  forward reset, active low, asynchronous assertion
phy_rx_data       in   32    fwd_clk      raw forward word
phy_rx_valid      in   1     fwd_clk      raw word present
bc_clk            in   1                  back-channel word clock, 25 MHz
bc_rst_n          in   1                  back-channel reset, active low, asynchronous assertion
phy_tx_data       out  8     bc_clk       back-channel byte
phy_tx_valid      out  1     bc_clk       byte is part of a frame
m_axis_tdata      out  64    core_clk     two buffer words, the even one in bits 31:0
m_axis_tkeep      out  8     core_clk     byte enables
m_axis_tlast      out  1     core_clk     last beat of a line
m_axis_tuser      out  1     core_clk     first beat of a line that starts a video frame
m_axis_tdest      out  2     core_clk     channel
m_axis_tvalid     out  1     core_clk     beat valid
m_axis_tready     in   1     core_clk     sink ready
================= ==== ===== ============ ======================================================

Port timing
~~~~~~~~~~~

============================= =====================================================
interface                     budget
============================= =====================================================
phy_rx_*                      valid 1.0 ns min and 5.6 ns max after fwd_clk at the pin
phy_tx_*                      16 ns output delay, 1.5 ns hold, against bc_clk at the pin
m_axis_* outputs              6.0 ns output delay on core_clk
m_axis_tready                 6.0 ns input delay on core_clk
ahb_* and hresetn             10 ns input and output delay on hclk
gpio_in                       asynchronous. A level is sampled only if it lasts at
                              least 15 ns at 75 MHz or 13 ns at 90 MHz (one core_clk
                              period plus setup and hold). A shorter pulse may be
                              missed.
core_rst_n, fwd_rst_n,        asynchronous
bc_rst_n
============================= =====================================================

AXI4-Stream
-----------

Beats follow the AXI4-Stream rules: a beat is transferred in a cycle in which TVALID
and TREADY are both 1, and once TVALID is 1 the beat is held until it is taken. A line
is sent as consecutive beats of one TDEST with TLAST on its last beat, and lines are
never interleaved. TVALID is 0 while core_rst_n or the core's synchronized reset is
asserted.

Registers
---------

The slave serves single 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. A transfer of any other size or alignment, and any transfer to an address
not listed below, gets an ERROR response and changes nothing. Bursts are served as
single transfers. Writes to read-only registers are ignored with an ERROR response.
Reads of write-only registers return 0 with OKAY. ERROR is the two-cycle response of
AHB-Lite.

======== ============== ==== ============ ====================================================
offset   name           type reset        function
======== ============== ==== ============ ====================================================
0x000    ID             RO   0x56440100   block identifier
0x004    CONFIG         RW   0x0000000F   bits 3:0 channel_enable, one bit per channel
0x008    CLOCK_GATE     RW   0x00000000   bits 8:0, 1 permits gating of an idle region
0x00C    STATUS         RO                hclk-side status
0x010    CMD_LOW        RW   0x00000000   bits 31:0 of the next command
0x014    CMD_HIGH       WO                a write pushes {data, CMD_LOW} onto the queue
0x018    RESPONSE       RO                a read pops the oldest I2C read response
0x01C    SNAPSHOT       WO                a write captures every counter
0x040    COUNTER0..15   RO   0            counter snapshot, 4 bytes apart (0x040 to 0x07C)
0x080    CORE_STATUS    RO   0            core status at the snapshot
0x084    CAMERA_GPIO    RO   0            last GPIO status word from the camera, at the snapshot
======== ============== ==== ============ ====================================================

Bits not named read as 0 and are ignored on write.

STATUS
~~~~~~

===== ======================= ===========================================================
bit   name                    meaning
===== ======================= ===========================================================
0     core_reset              the core domain is in reset (hclk copy)
1     config_pending          a configuration update has not been acknowledged yet
7:4   response_level          entries in the response FIFO, 0 to 8
===== ======================= ===========================================================

CORE_STATUS
~~~~~~~~~~~

====== ======================= ==========================================================
bits   name                    meaning
====== ======================= ==========================================================
0      in_step                 the demux is parsing packets (not waiting after a restart)
1      response_overflow       a response was dropped since the previous snapshot
14:8   queue_level             commands in the queue, 0 to ``CMD_QUEUE_DEPTH``
====== ======================= ==========================================================

Counters
~~~~~~~~

Counters are 32 bits wide, count in the core domain from 0 after core_rst_n, and wrap.

===== ============================ =========================================================
index name                         counts
===== ============================ =========================================================
0     frames                       headers with a good check
1     header_errors                headers whose check failed
2     sequence_gaps                good headers with a sequence gap
3     locks                        first headers after lock was gained
4     codewords_corrected          codewords with one or two symbols corrected
5     symbols_corrected            symbols corrected
6     codewords_uncorrectable      codewords flagged uncorrectable
7     pointer_mismatches           restarts on a first_header mismatch
8     packets_dropped              open packets dropped by a restart
9     lines_committed              lines committed to a line buffer, all channels
10    lines_dropped_error          lines dropped by a restart, a repeated line start or a
                                   video packet of a disabled channel
11    lines_dropped_overflow       lines dropped for lack of buffer room or descriptors
12    responses_dropped            responses that found the response FIFO full
13    slots_granted                slots that sent a frame
14    slots_missed                 slots that found a transfer open or bc in reset
15    command_frames               frames that carried a command
===== ============================ =========================================================

A restart counts the open packet in ``packets_dropped`` only when a packet was open.
A line that was open at a restart counts in ``lines_dropped_error``, unless it was
already dropped for room and counted in ``lines_dropped_overflow``. A line of zero
words counts in ``lines_dropped_error`` at its end, also when four descriptors are queued.

Requests that meet
------------------

================================================ ===============================================
case                                             outcome
================================================ ===============================================
counter read while the counter increments        the read returns the snapshot. The snapshot
                                                 holds every counter as it stood in the single
                                                 core cycle of the capture, and an increment in
                                                 that cycle counts from the next snapshot on.
                                                 Counters are never cleared by a snapshot.
SNAPSHOT write                                   the data phase waits until the core has
                                                 captured, then OKAY. COUNTER, CORE_STATUS and
                                                 CAMERA_GPIO change only then. After hresetn,
                                                 and from the fourth hclk cycle of a core
                                                 reset, they read 0 until the next snapshot.
CMD_HIGH write with a free entry                 the data phase waits until the core has pushed
                                                 the entry, then OKAY
CMD_HIGH write to a full queue                   the data phase waits for the core's answer,
                                                 then ERROR. Nothing is pushed.
command push and slot pop in one core cycle      both take effect. A push to a full queue in
                                                 the cycle of a pop is refused (ERROR), since
                                                 the queue is judged full before the pop.
RESPONSE read of an empty FIFO                   ERROR, nothing popped
response arriving at a full response FIFO        the response is dropped, counted in
                                                 ``responses_dropped``, and
                                                 ``CORE_STATUS.response_overflow`` is set
                                                 until the next snapshot. At most 8 unread
                                                 responses are kept. The demux never stalls.
CONFIG or CLOCK_GATE write during a pending      the data phase waits until the previous update
update                                           is acknowledged, then OKAY, and the new update
                                                 starts. Both registers cross as one update.
slot while a back frame is going out             the frame register is loaded and the new
                                                 frame follows the current one directly
slot while the previous transfer to bc is open   the slot is missed and counted in
                                                 ``slots_missed``, and no frame is sent for it
CLOCK_GATE bit set while its region is busy      nothing changes at the ports. The region's
                                                 clock stops only while it is idle, and any
                                                 pending transfer or synchronized request
                                                 restarts it.
access that needs the core while it is in        ERROR, and nothing changes. These are writes
reset (``STATUS.core_reset`` = 1)                of CONFIG, CLOCK_GATE, CMD_HIGH and SNAPSHOT,
                                                 and reads of RESPONSE.
access waiting for the core when the core        ERROR. A CMD_HIGH that ends in this way may
enters reset                                     already have been pushed, and its command may
                                                 still go out in a frame decided before the
                                                 reset.
================================================ ===============================================

Resets
------

Each reset must be held asserted for at least 1.0 us in both grades.
``STATUS.core_reset`` falls at most 5 hclk cycles (100 ns) after ``core_rst_n`` rises,
and an access that needs the core gets ERROR until then. The first address phase after
``hresetn`` rises is served. core_clk may stop while ``core_rst_n`` is asserted. The other
clocks must run at their rated frequencies while any reset is asserted, since the far side
of each crossing is cleared on its own clock. From
the fourth hclk cycle of the reset on, ``STATUS`` reads ``core_reset`` = 1 and
``response_level`` = 0 whether or not core_clk runs.

The AHB-Lite slave takes ``hresetn`` itself. The core's copy of it passes an hclk
register and a 2-stage synchronizer, so it is released one hclk cycle later than in
release 1.2. Counted from the fall of ``hresetn``, and from the hclk edge on which the
fabric releases it, the core's copy follows within:

======= ============== ==============
grade   assertion      release
======= ============== ==============
75 MHz  40 ns          60 ns
90 MHz  33.3 ns        53.3 ns
======= ============== ==============

Until the copy is released, the core side of the configuration, command push,
snapshot and response crossings stays cleared. A CONFIG, CLOCK_GATE, CMD_HIGH or
SNAPSHOT write in those cycles waits in its data phase until the core takes it, and
then ends as usual. An I2C read response that arrives from the link in those cycles is
not kept, and counts in ``responses_dropped`` only if it found the FIFO full.

============ ========================================================================================
reset alone  outcome
============ ========================================================================================
core_rst_n   The whole core domain is cleared: decoder, demux, line buffers (committed lines are
             lost), output port (TVALID falls), command queue (queued commands are lost), slot
             control, GPIO mask and counters. The forward FIFO is emptied on both sides, and the
             aligner keeps its lock. After release the demux waits for a good header with a
             first_header pointer. The response FIFO is emptied. CONFIG and CLOCK_GATE return to
             their reset values, since the configuration crossing is cleared on both sides. A back
             frame that has started finishes, and so does a frame whose slot was decided before
             the reset, which can start up to four bc_clk cycles after core_rst_n falls. No other
             frame starts until a slot arrives after release. An AHB access waiting for the core
             ends with ERROR.
fwd_rst_n    The aligner returns to hunt and the forward FIFO is emptied. In the core, the
             decoder discards the partial frame and the demux restarts at once
             (``CORE_STATUS.in_step`` falls): open lines are dropped and counted. Committed lines
             still drain. The next lock counts in ``locks``. The slot toggle keeps its level, so
             the reset decides no slot, and a slot whose granting header the aligner took before
             the reset is still decided.
bc_rst_n     The framer returns to idle at once: ``phy_tx_valid`` falls and a frame in progress
             is cut short. The core clears its open transfer to bc. A command already popped
             for that transfer is lost. Slots that arrive while bc is in reset are missed.
hresetn      Every AHB register returns to its reset value and an access in progress is
             abandoned. In the core, the configuration returns to its reset value, a command
             push in flight is either pushed whole or not at all (never half an entry), the response
             FIFO is emptied, and a snapshot in flight is abandoned. The core side
             follows within the times above. Queued commands, counters, the line buffers and the
             forward path are not affected.
============ ========================================================================================

At power-up all four resets are asserted together.
