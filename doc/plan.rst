Valemount-DES specification
===========================

Valemount-DES is the camera-link deserializer of the hardware-in-the-loop camera test
chip. It takes the recovered 32-bit word stream of one SerDes PHY, finds the frame
markers, moves the words to the core clock, corrects them with a shortened
Reed-Solomon code, splits the packets onto four video channels, buffers one line per
channel and sends the lines out on a 64-bit AXI4-Stream port. In the back direction
it queues I2C commands from software, samples eight GPIO inputs and sends CRC-16
frames to the PHY, one in each slot that a forward frame grants. An AHB-Lite slave on
the fabric clock holds configuration, clock-gate permissions and counters.

The block is hardened flat on sky130hd (top module ``valemount_des``) with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The chip carries two copies, each
beside its own PHY. It comes in two speed grades, core_clk at 75 MHz and at 90 MHz,
built as one layout. Ports and registers are given in the interface specification
(``doc/interface.rst``).

Clocks
------

=========== ====================== ============== ===========================================
clock       period                 frequency      source
=========== ====================== ============== ===========================================
core_clk    13.333 or 11.111 ns    75 or 90 MHz   chip clock generator, by speed grade
fwd_clk     16 ns                  62.5 MHz       recovered by the PHY
bc_clk      40 ns                  25 MHz         back-channel word clock of the PHY
hclk        20 ns                  50 MHz         fabric clock
test_clk    40 ns                  25 MHz         scan clock
=========== ====================== ============== ===========================================

fwd_clk, bc_clk and hclk are asynchronous to core_clk and to each other. Every
domain's clock passes a clock mux at its root that selects ``test_clk`` while
``scan_mode`` is 1.

Speed grades
~~~~~~~~~~~~

The two grades differ only in the period of core_clk and its uncertainty. The other
clocks, the scan shift mode, the outline, the pins, the SRAMs, the ports and the
registers are the same, and so is the behaviour at the ports, cycle for cycle.

======= =========== ================= ================================================ ================================
grade   core_clk    setup uncertainty constraints (func, shift)                        sign-off configuration
======= =========== ================= ================================================ ================================
75 MHz  13.333 ns   0.400 ns          ``constraints/func.sdc``, ``shift.sdc``          ``signoff/valemount_des.toml``
90 MHz  11.111 ns   0.334 ns          ``constraints/func_90.sdc``, ``shift_90.sdc``    ``signoff/valemount_des_90.toml``
======= =========== ================= ================================================ ================================

The setup uncertainty is 3% of the period, rounded up, since 0.333 ns would fall 0.3 ps
short of 3% of 11.111 ns. The 90 MHz files set the period and uncertainty and then read
the 75 MHz files, and every bound of one core_clk period takes the period of the grade.
Each configuration names its design file (``design.json`` or ``design_90.json``), so
the bench runs at that grade's core_clk period, and both include the settings in
``signoff/valemount_des_common.toml``.

One layout serves both grades. It is closed with the 90 MHz constraints
(``constraints/flow.sdc`` reads ``constraints/func_90.sdc``) and judged by both
configurations, each with its own limits, constraints and bench period. The 75 MHz
grade keeps every target of release 1.2, its power goal of 98.0 mW on the workload at
tt included. Where a figure in this specification depends on the core_clk period, it is
given for both grades.

Forward link framing
--------------------

The PHY presents one raw 32-bit word on ``phy_rx_data`` in each fwd_clk cycle in
which ``phy_rx_valid`` is 1. Cycles with ``phy_rx_valid`` at 0 carry nothing and are
skipped. The raw words form a bit stream, most significant bit first, and the frame
structure can start at any of the 32 bit offsets within a raw word.

A forward frame is 134 aligned words (2,144 ns at the full word rate):

======== ============== =====================================================
word     content        notes
======== ============== =====================================================
0        marker         0x1ACFFC1D
1        header         uncoded, protected by its own check byte
2..34    codeword 0     33 words: 32 payload words, then the parity word
35..67   codeword 1
68..100  codeword 2
101..133 codeword 3
======== ============== =====================================================

The 128 payload words of a frame are numbered 0 to 127 in order (codeword 0 carries
payload words 0 to 31, and so on).

Header word
~~~~~~~~~~~

====== ========================= ===============================================
bits   field                     meaning
====== ========================= ===============================================
31     grant                     1: this frame grants one back-channel slot
30:16  sequence                  frame number, increments by 1 modulo 2^15
15:8   first_header              payload word (0 to 127) at which the first
                                 packet header of this frame starts, 255 if none
                                 (128 to 254 are read as 255, in the pointer
                                 check too)
7:0    check                     CRC-8 over bits 31:8
====== ========================= ===============================================

The check is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0, no
reflection and no final XOR, computed over bits 31:8 taken most significant bit
first. A header whose check fails is ignored as a whole: it grants no slot and its
fields are not used.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Each codeword is RS(132,128) over GF(2^8), shortened from RS(255,251).

* Field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), primitive element alpha = 0x02.
* Generator g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3).
* Systematic encoding: the 128 data symbols are the coefficients of x^131 down to
  x^4, and the parity symbols are the remainder of the data polynomial times x^4
  divided by g(x), as the coefficients of x^3 down to x^0.
* Symbols are sent highest degree first. Word w (0 to 32) of a codeword holds
  symbols 4w to 4w+3, the first in bits 31:24 and the last in bits 7:0.

The decoder computes the syndromes S_j = r(alpha^j) for j = 0 to 3 and corrects up to
two symbol errors in any of the 132 positions, parity included. A codeword is
flagged uncorrectable when the syndromes are not those of zero, one or two errors, or
when the error locator does not have as many distinct roots within the 132 sent
positions as its degree. Note that about 12.7% of three-symbol errors decode to a
different valid codeword without a flag. The framing rules below recover from that.

Packets
~~~~~~~

The payload words of successive frames form one packet stream, and packets may span
codewords and frames. Every packet starts with a packet header word:

====== =============== ==========================================================
bits   field           meaning
====== =============== ==========================================================
31:28  type            0 fill, 1 video, 2 I2C read response, 3 GPIO status,
                       4 to 15 reserved
27:26  channel         virtual channel of a video packet (0 to 3)
25     line_start      this video packet starts a line
24     line_end        this video packet ends a line
23     frame_start     the line starting here is the first of a video frame
22:12  reserved        sent as 0, ignored
11:0   length          number of payload words that follow the header (0 to 4095)
====== =============== ==========================================================

The sender fills every frame completely, with fill packets where it has nothing
else to send. The payload of fill and reserved packets is skipped. Each payload word
of an I2C read response packet is one response entry. Each payload word of a GPIO
status packet replaces the camera GPIO status register.

Video lines
~~~~~~~~~~~

A video payload word carries two 16-bit pixels, the first in bits 15:0. A line is the
sequence of video packets of one channel from a packet with ``line_start`` to a
packet with ``line_end`` (one packet may carry both). A line holds 1 to 1,024 words
(2 to 2,048 pixels).

A line is sent whole. Once a channel's line has started, the sender sends no video
packet of another channel until it ends, while I2C response, GPIO status and fill
packets may come between its packets. Lines sent interleaved are allowed, but a line
that then finds no room in its buffer is dropped and counted.

After a line of 2,048 pixels, the next line of the same channel must start at least
16 link words after its last word (the least line gap). The gap counts every link
word between the two, markers, headers and parity words included. The buffer is full until the
output port's first read of the committed line, and the gap covers that latency
(derived under Line buffers).

Synchronization and restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The demux keeps the position of the next packet header. When a frame header arrives
with a good check while the demux is in step, the expected pointer is the payload
word of this frame at which the next packet header falls, or 255 if the open packet
runs beyond the frame. Every one of the following events is a restart:

1. the first header after the aligner gains lock (a loss of lock alone changes
   nothing in the core until this header),
2. a header whose check fails,
3. a good header whose sequence number is not the previous good header's plus 1,
4. an uncorrectable codeword (its 33 words are discarded),
5. a good header whose first_header differs from the expected pointer (pointer
   mismatch).

On a restart the demux drops the open packet, drops every open video line of every
channel (each counted in ``lines_dropped_error``, unless it was already dropped for
room), and ignores video packets without
``line_start`` on a channel until that channel's next line start. Parsing resumes at
the first_header word of the restarting frame for events 1, 3 and 5, and of the next
frame with a good header for events 2 and 4. A first_header of 255 leaves the demux
waiting for a later frame, and values from 128 to 254 are read as 255.

A header raises at most one restart, the first that applies in the order lock start,
failed check, sequence gap, pointer mismatch. The sequence number is compared with
that of the previous good header, so the good header after a failed one also counts a
sequence gap. A lock-start header starts the sequence afresh even when its check fails,
so the next good header counts no gap, and the first good header after a core reset
also starts it afresh. The pointer is
compared only while the demux is in step. A video packet of a disabled channel drops
that channel's open line, which counts in ``lines_dropped_error`` unless it was already
dropped for room.

After a core reset the decoder frames codewords from the next header, so a reset that
catches the link inside a frame counts no codeword errors.

Back-channel framing
--------------------

The framer sends one frame in every granted slot: the head of the command queue if
one is queued, otherwise the GPIO status. A frame is 12 bytes sent in 12
consecutive bc_clk cycles with ``phy_tx_valid`` at 1:

======= ============== ==========================================================
byte    content        notes
======= ============== ==========================================================
0       start          0x7E
1       type           0x01 I2C command, 0x02 GPIO status
2..9    payload        bits 63:56 first
10..11  check          CRC-16 over bytes 1 to 9, high byte first
======= ============== ==========================================================

The check is CRC-16/CCITT: polynomial 0x1021, initial value 0xFFFF, no reflection, no
final XOR. Between frames ``phy_tx_valid`` is 0 and ``phy_tx_data`` is 0x00. The
payload of a command frame is the 64-bit queue entry. The payload of a GPIO status
frame is the synchronized ``gpio_in`` value in bits 63:56, the mask of inputs that
changed since the previous GPIO status frame was decided, whether or not bc_rst_n let
it go out whole, in bits 55:48, and zeros below.

A frame takes 480 ns, well inside the 2,144 ns between forward frames, so at the
specified clocks a slot never finds a frame going out or a transfer still open.
These cases arise only with a slower back-channel clock, and their outcomes are given
in the interface specification. Slots and command frames are counted at the slot
decision, so a frame that bc_rst_n cuts short still counts.

Pipeline
--------

Forward path
~~~~~~~~~~~~

=================== ======== ===============================================================
unit                clock    function
=================== ======== ===============================================================
rx aligner          fwd      input register, 64-bit window of two raw words, marker search
                             at all 32 offsets, lock and loss, header check, slot toggle
forward FIFO        fwd/core asynchronous FIFO of 16 x 34 bits in flops, Gray pointers
RS decoder          core     syndromes, key equation, Chien search and Forney, delay buffer
packet demux        core     packet headers, restart, channel split, responses, GPIO status
line buffer x4      core     512 x 64 bits on two SRAMs per channel, committed-line queue
output port         core     round-robin arbiter, SRAM read pipeline, skid buffer, AXI
=================== ======== ===============================================================

The aligner keeps a window of the previous and the current raw word (previous in
bits 63:32) and compares the 32 candidates ``window[63-k:32-k]`` (offset k = 0 to 31)
with the marker. Its states are:

* Hunt: on a match at offset k (the lowest k if several), go to verify with one
  marker seen and expect the next marker 134 aligned words later at offset k.
* Verify: a match at the expected position counts one more marker, and the third
  gives lock. A miss returns to hunt.
  The hunt starts with the window after the miss, in verify and in lock.
  The frame of the third marker is the first one delivered.
* Lock: frames are delivered at the expected positions. A match clears the miss
  count. A miss is counted, and the fourth consecutive miss returns to hunt without
  delivering that frame.

In lock the aligner writes the header and the 132 codeword words of each frame into
the forward FIFO, never the marker. Each entry holds the word, a header flag and a
lock-start flag, which is set on the first header after lock is gained that the
forward FIFO takes, so a lock gained during a core reset is flagged on the first
header after the release. A header
with a good check and grant at 1 flips the slot toggle, which crosses to the core.

The FIFO never fills, because the core reads one word in every cycle in which it is
not empty (75 or 90 MHz against at most 62.5 MHz). The decoder never stalls it.

The decoder computes syndromes at four symbols a cycle, solves the key equation for
up to two errors in closed form in a pipeline of at most 8 cycles, and runs the Chien
search and Forney's formula at four positions a cycle. Each codeword is held in a
delay buffer of flops until its search has ended, so that the uncorrectable flag
accompanies its first word and the demux can discard the whole codeword. Header words
pass through in order. The delay is about 74 words.

The demux parses the packet stream as given under Packets, applies the restart
rules, and writes the video words of each channel into its line buffer with line
start, line end and abort indications. Video packets of a channel whose enable bit is
0 (``CONFIG.channel_enable``) are skipped. Lines of that channel that are already
committed are still sent.

Line buffers
~~~~~~~~~~~~

Each channel has a circular buffer of 512 entries of 64 bits on two SRAMs. Word 2e of
the buffer is in the even SRAM and word 2e+1 in the odd SRAM, both at address e, so a
read of one address gives one AXI beat. Every line starts on an entry boundary. A
line of odd length leaves the upper half of its last entry unused.

A line is committed at its end into a queue of four line descriptors (first entry,
length in words, frame start). A word that finds all 512 entries in use, or a line
end that finds four descriptors queued, drops the line, which is counted once in
``lines_dropped_overflow``. The rest of a dropped line is discarded. A descriptor is
freed when the output port issues the read of its line's last entry, and each entry is
freed when it is read.

The least line gap follows from the latency between a commit and the first read of
that line, when the output port is idle: the commit (1 cycle), the arbiter (1), the
SRAM read (1) and the release of the entry (1) take 4 core cycles, plus the demux
and decoder stages that separate a word's arrival from its write (the same for both
lines, so they cancel). With margin for the gate enable of an idle region (1 cycle)
and a skid buffer that is still full, 8 core cycles cover it (107 ns at 75 MHz, 89 ns
at 90 MHz). 16 link words take at least 256 ns, so the least gap holds a margin of more
than 2 in both grades.

Output port
~~~~~~~~~~~

The output port grants committed lines round-robin, starting with channel 0 after
reset and with the channel after the last granted one from then on. One grant sends
one whole line. Beat k of a line carries buffer words 2k (TDATA bits 31:0) and 2k+1
(bits 63:32). TKEEP is 0xFF, except on the last beat of a line of odd length, where it
is 0x0F and TDATA bits 63:32 are 0. TLAST marks the last beat, TUSER the first beat of
a line that starts a video frame, and TDEST the channel. A 2-entry skid buffer takes
the SRAM read latency, so within a line the port sends one beat in every cycle in which
TREADY is 1. With TREADY at 1, it leaves one idle cycle between two waiting lines, or two
when both are of one channel. After a cycle with TREADY at 0, the gaps that follow can be
shorter, down to none. So one-word lines of one channel that follow each other at the full
link rate can find four descriptors queued and be dropped. TREADY only enables the output
register: the next beat is chosen without it, from the skid buffer when that holds a beat and else from the SRAM read that arrives. The
path from the ``m_axis_tready`` pin therefore ends on one enable term, which its 6.0 ns
input budget needs at 90 MHz (``runs/before-90.rst``).

Back path and control
~~~~~~~~~~~~~~~~~~~~~

=================== ========= ===============================================================
unit                clock     function
=================== ========= ===============================================================
command queue       core      ``CMD_QUEUE_DEPTH`` x 64 bits in flops, pushed from hclk
response FIFO       core/hclk asynchronous FIFO of 8 x 32 bits, Gray pointers
GPIO sampler        core      ``gpio_in`` synchronizers, change mask
slot control        core      slot decision in one core cycle, 72-bit frame register
framer              bc        start, type, payload, CRC-16, idle
AHB slave           hclk      registers, command staging, snapshot, configuration
counters            core      event counters and their snapshot
clock, reset, test  all       clock muxes, regional clock gates, reset synchronizers
=================== ========= ===============================================================

``CMD_QUEUE_DEPTH`` is 31 (any integer from 16 to 64 is accepted). The first
synthesis set it: each entry costs about 260 to 370 logic cells, and 31 entries bring
the block to 37,015 logic cells, nearest the planned 37,000 (32 entries give 37,276). A command is
pushed by a write of ``CMD_HIGH`` (interface specification) and popped by a slot
decision.

The slot toggle reaches the core through a 2-stage synchronizer. In the core cycle
after the synchronized edge, the slot control makes the decision: if the previous
back-channel transfer is still open or the bc domain is in reset, the slot is missed
and counted. Otherwise it loads the 72-bit frame register (type and payload) with the
queue head, which it pops, or with the GPIO status, and raises the request to the bc
domain. The framer loads the whole frame into its own register when it takes the
request, so it starts on the bc_clk cycle after the synchronized request, and a frame
that has started always finishes. When region 7 is idle with its clock gate
permitted, the synchronized edge first wakes the region, and the decision comes one
core cycle later (13.3 ns at 75 MHz, 11.1 ns at 90 MHz, inside the slot latency
margin).

After a core reset the slot control and the GPIO sampler take the current toggle and
``gpio_in`` levels as their starting point, so the first GPIO status frame flags only
changes after the release.

Clocking and clock gating
-------------------------

Each core region has its own clock gate (``sky130_fd_sc_hd__sdlclkp_4`` behind the
``clock_gate`` wrapper):

====== ======================================== =============================================
region contents                                 busy when
====== ======================================== =============================================
0      forward FIFO read side, RS decoder       the FIFO is not empty or a word is in flight
1      packet demux                             region 0 is busy or a word is in flight
2..5   line buffer of channel 0..3              the demux bus carries the channel's word,
                                                start, end or abort in the next cycle, a line
                                                is queued or being read, or a commit or
                                                overflow is being registered
6      output port                              a line is queued in any channel, or a beat
                                                is in flight or waiting
7      command queue and slot control           a push or slot toggle is pending, a transfer
                                                to bc is open, or the GPIO mask changes
8      counters                                 an event pulse is in this cycle (its sum is
                                                counted in the next), or a snapshot is
                                                requested
9..16  banks 0..7 of the codeword delay buffer  a forward FIFO word is taken in this cycle and
       (entries 10b to 10b+9, bank 7 holds      the write pointer is in the bank or on the
       entries 70 to 73)                        entry before it, or the bank is bank 0 and the
                                                decoder clears
====== ======================================== =============================================

The banks have no ``CLOCK_GATE`` bit of their own and follow region 0's bit. The
delay buffer takes one word in each cycle of a stream, so one bank at a time is
written and each runs in about one cycle in seven of the stream. The counters
register their event sums on the free root, so region 8 runs only in the cycle
after an event. A line buffer changes state only on a bus cycle of its channel, a read
or its own event pulse, so its region no longer runs for every word of the other
channels or while a line merely stays open.

Each SRAM port clock has a gate of its own behind its line buffer's regional gate.
``u_write_gate`` drives ``clk0`` and is enabled by the write select, and
``u_read_gate`` drives ``clk1`` and is enabled by the read select (the inverses of
``csb0`` and ``csb1``). The macro draws its internal energy at every clock edge,
selected or not, so a port clock runs only in the cycles in which the port is
selected. The enable is the select that the macro samples at the same edge, launched
by the line buffer's flops, whose clock arrives within the skew of the gate's, so it
has the whole cycle less the gate's setup, the same budget as the macro's own
select. The gate's latch holds the enable through the high phase. A core reset that
falls in mid-access clears the select at once, but an access whose edge has passed
completes at the falling edge as without the gate. While a core reset is asserted
every select is low and no port clock runs, and the first access after the release
gets its edge in the cycle of its select.

A region's clock runs while its ``CLOCK_GATE`` bit is 0, and while the region is busy
when the bit is 1. A set bit therefore only permits gating of an idle region, and
traffic seen at the ports is the same with any setting. The gate enables are
registered by flops in the gate bank near the core_clk pin, each beside its gate.
Their clock leaves the ungated root through a chain of delay cells
(``sky130_fd_sc_hd__clkdlybuf4s50_2``) and a buffer of its own, and arrives 0.5 ns
before the trunk's target at ss. That places it among the leaves whose registers feed
the enable terms and earlier than the earliest of them, so that hold is met. A path
from a leaf register into an enable flop then gives up only those 0.5 ns, and the path
from an enable flop to the gate beside it, a few microns long, takes the rest of the
insertion delay. In release 1.2 the enable flops took the root itself, about 2.7 ns
before the leaves at ss, which left the line buffers' enable term 1.929 ns short at
90 MHz (``runs/before-90.rst``). Only synchronizers, reset synchronizers, the enable
flops and the raw clock muxes stay ungated. At least 90% of core flops are behind a
regional gate.

In scan shift (``scan_mode`` and ``scan_en`` at 1) every clock mux selects test_clk
and every gate, the SRAM port gates included, is transparent through its scan
enable.

The core_clk tree is a planned trunk. The pin is on the left edge at about
y = 1,200 um, and the gate bank lies within 300 um of it. Each gated net gets a
pre-placed buffered trunk (``sky130_fd_sc_hd__clkbuf_16`` stages on met3 and met4
with a double-width, double-spacing rule) to a tap in its region, and the clock tree
builder makes only the leaf trees below the taps. The far leg's trunks round the
inner corner of the notch, about 2,950 um of route against about 930 um for the
nearest regions. Each tap lies at the middle of its region's sinks, and each trunk
takes as few stages of at most 1,500 um as reach it, split evenly, because a
clkbuf_16 costs about 0.22 ns at the slow corner before any load. The root mux is
sized to ``sky130_fd_sc_hd__mux2_8`` so that it drives the bank without a buffer.
The gates of the eight banks take one buffer between the mux and their clock pins,
because with all 17 gates on the mux every gate was clocked 0.1 ns later at the slow
corner. The banks lie about 1,100 um from the pin and have trunk delay to spare, and
their gates are clocked within 1.2 ns of the pin all the same. The delay chain of the
enable flops is built after the trunk is padded, against the same target: the tree step
measures one delay cell at placement parasitics and adds as many more as the remaining
delay needs. A region's SRAMs get a branch of their own, which ends in one buffer beside
each macro, between its two clock pins, and each port's gate stands beside its clock
pin.
Trunks are matched by delay at the slow corner, not by stage count: the latest region
sets the target, and the others get whole stages and then padding load (inverters
with open outputs beside a stage's input, never on a gate's output) until trunk
delay plus leaf delay is equal. The padding is set again once the leaf trees are
built, from their real arrivals, because the trial trees that the trunk is first
balanced against differ from the built ones by up to 0.3 ns. The match is checked at
the fast corner too. Where the padding of a region swings between two counts from one
round to the next, the trim keeps the smaller count, so that a region ends early rather
than late against the target.

The leaf trees are split once they are built, in every tree (fwd_clk, bc_clk and hclk
too). A leaf net whose clock pins see more than 0.18 ns of slew at the slow corner, or
whose sinks span more than 400 um, gets clones of its buffer on the same input, each
driving one part of the sinks. A region's registers can lie in two groups on either side
of an SRAM row (the read and write sides of a line buffer, the data and control registers
of the output port), and the tree builder then gives one buffer leaf buffers in both
groups. A branch net whose loads fall into groups more than 200 um apart therefore gets a
clone beside its buffer for each group. The root buffer's net stays whole, since a clone
on the tap net would take the trunk's wire to one group alone.

============================================== ==========
core_clk target                                limit
============================================== ==========
insertion delay                                3.5 ns
skew over both legs                            0.6 ns
clock arrival at every regional gate           1.2 ns
share of core flops behind a regional gate     90% or more
============================================== ==========

The skew budget of 0.6 ns is split into 0.25 ns of trunk mismatch between the legs
(equal stage counts alone would leave 0.32 to 0.50 ns at the slow corner), 0.25 ns
for the leaf trees and 0.1 ns for the difference between corners.

fwd_clk (insertion delay at most 3.0 ns, skew at most 0.5 ns) and bc_clk have small
local trees at their pins on the notch edges, and hclk has one at the left edge.

Resets
------

================ ============================ ===========================================
reset            assertion                    release
================ ============================ ===========================================
core_rst_n       asynchronous                 2-stage reset synchronizer on core_clk
fwd_rst_n        asynchronous                 2-stage reset synchronizer on fwd_clk
bc_rst_n         asynchronous                 2-stage reset synchronizer on bc_clk
hresetn          synchronous to hclk          taken directly by the hclk logic, and
                                              through an hclk register into the core
================ ============================ ===========================================

``scan_mode`` bypasses the reset synchronizers. ``hresetn`` is released by the
fabric on an hclk edge, as AHB-Lite requires, so the slave takes it directly and it is
timed as an hclk input. A synchronizer would keep the slave in reset during the first
address phase after release.

Only the copies of ``hresetn`` in other domains are synchronized. The core copy starts
at an hclk register (``u_clock_reset.hresetn_hclk_q``), which hresetn clears at once and
which is set on the first hclk edge after the release, followed by the 2-stage
synchronizer on core_clk. The crossing is then bounded from a register, like the other
requests from hclk. From the pin, whose arrival is the 10 ns AHB input budget, it would
not fit into one core_clk period at 90 MHz. The copy asserts as in release 1.2 and is
released one hclk cycle (20 ns) later, in both grades. Counted from the fall of hresetn
and from the hclk edge on which the fabric releases it, the core copy follows within:

======= ============================ =====================================
grade   assertion (3 core_clk)       release (1 hclk and 3 core_clk)
======= ============================ =====================================
75 MHz  40 ns                        60 ns
90 MHz  33.3 ns                      53.3 ns
======= ============================ =====================================

A reset of one domain also resets both sides of every crossing that it touches. The
far side uses its own copy of the reset, synchronized by a 2-stage synchronizer on
both assertion and release, and applied as a synchronous clear. Requests between
domains are levels of a four-phase handshake (request, acknowledge, request low,
acknowledge low), so a cleared request reads as idle and never as a new transfer.
Source data is held while its request is high and is not reset by the copy. The
outcome of each reset alone is given in the interface specification.

The slot toggle and the FIFO pointers are levels that the far side reads through its
synchronizers, so a reset of their own side alone leaves them as they are. They are
cleared only by a joint reset, which asserts while the far side's reset is asserted too
(``u_clock_reset.u_*_joint_reset_sync``), and the far side's clear empties a FIFO by
taking the synchronized pointer of the side that stayed. The order in which two
synchronizers see one reset therefore never matters. A pointer that a reset of its
neighbours can cut short in mid-step is held in Gray code alone, so that it stays
valid. The snapshot shadows and the push result, which the AHB slave takes without a
synchronizer once the synchronized acknowledge marks them, have no reset.

Every reset must be held asserted for at least 1.0 us, in both grades. The longest
sequence that a reset must clear is a reset copy into the bc domain (3 bc_clk cycles,
120 ns) followed by a handshake round trip between core and bc (3 bc_clk and 3 core_clk
cycles), 280 ns in all at 75 MHz and 273 ns at 90 MHz. The core copy of ``hresetn``
followed by a handshake round trip between hclk and core (3 hclk and 3 core_clk cycles)
takes 160 ns at 75 MHz and 147 ns at 90 MHz. 1.0 us covers the longest with a margin of
more than 3. All four resets are asserted together at power-up.

Crossings
---------

============================== ============ ======================================================
crossing                       direction    scheme
============================== ============ ======================================================
forward FIFO                   fwd to core  Gray pointers through 2-stage synchronizers, words
                                            read by the synchronized pointer
slot toggle                    fwd to core  2-stage synchronizer, edge detect in core, cleared
                                            only by the joint reset
slot request and frame         core to bc   four-phase handshake, 72-bit frame held
command push                   hclk to core four-phase handshake, 64-bit entry held, result held
configuration                  hclk to core four-phase handshake, held fields
counter snapshot               core to hclk four-phase handshake, held shadow registers
response FIFO                  core to hclk Gray pointers, 8 x 32 bits
gpio_in                        pins to core 2-stage synchronizers
reset copies                   all          2-stage synchronizers, synchronous clear, the core
                                            copy of hresetn from an hclk register
============================== ============ ======================================================

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
core_clk period of the grade (13.333 or 11.111 ns), from either edge of the launching
clock, with ``set_false_path -hold``. The same bound covers the scan hops through the
lockup latches where a chain passes from one clock's flops to another's, and the paths
between fwd_clk, bc_clk and hclk, which are such hops only. A lockup latch opens on the
falling edge and carries nothing in the functional mode. Timed by the edge pairs of two
asynchronous clocks, its hop would get a window of about 1 ns or less at 90 MHz. In the
shift mode the held reset pins take the same bound of one core_clk period.

A configuration write waits while the previous update is not yet acknowledged, so
the held fields never change while they cross.

Slot latency
------------

The time from a granting header at the ``phy_rx_`` pins to the first back-channel
word at the ``phy_tx_`` pins must not exceed 360 ns. The time counts from the fwd_clk
edge that samples the raw word holding the header's first bit. A gap in
``phy_rx_valid`` before the header's next raw word adds its length.

====================================================== ===================== =====================
step                                                   worst case, 75 MHz    worst case, 90 MHz
====================================================== ===================== =====================
header word at the pins to slot toggle (3 fwd_clk)     48 ns                 48 ns
next raw word needed at a non-zero bit offset          16 ns                 16 ns
toggle to core: path bound, one missed edge, 2 stages  13.3 + 13.3 + 26.7 ns 11.1 + 11.1 + 22.2 ns
slot decision and frame register (1 core_clk cycle)    13.3 ns               11.1 ns
request to bc: path bound, one missed edge, 2 stages   13.3 + 40 + 80 ns     11.1 + 40 + 80 ns
first frame byte register and clock-to-output          40 + 3 ns             40 + 3 ns
launch-side insertion of fwd_clk and bc_clk            7 ns                  7 ns
total                                                  314 ns                301 ns
====================================================== ===================== =====================

Every core_clk term, the path bounds included, shrinks at 90 MHz, so the margin grows
from 46 ns to 59 ns. A gated region 7 adds one core cycle (13.3 or 11.1 ns), which
either margin covers. The testbench measures ``slot_latency_ns`` in its workload run
with fwd_clk (16.00 to 16.08 ns) and bc_clk (40.0 to 40.2 ns) detuned and random start
phases, since the three periods are otherwise commensurate and would repeat one phase
relation. Clocks are only ever slowed, because the power check allows no clock faster
than its constrained period. Each grade's sign-off runs the bench at its own core_clk
period, and the slot latency with the routed delays is measured for each. In rt-15 it
was 250.8 ns at 75 MHz. The figures of both grades on the release layout rt-18 are in the README.

Throughput
----------

The link carries at most 128 payload words in 134 word times, 59.7 million words a
second. A line of 1,920 pixels is 960 words and arrives in 16.1 us. The output port
sends it in 480 beats, 6.4 us at 75 MHz and 5.3 us at 90 MHz. ``drain_cycles`` counts
the cycles from the first beat to the TLAST beat of such a line with TREADY held at 1,
both included, and must not exceed 480 in either grade. Because a line of one channel
arrives in at least 2.5 times the time that its drain takes (3.0 times at 90 MHz), the
link at full rate with four channels of 1,920-pixel lines drops no line.

Floorplan
---------

The outline is an L. The PHY takes the upper right corner. The first outline of
3,100 x 2,600 um was raised to 2,655 um after the first synthesis, so that the
utilization at the floorplan is 45%.

Both grades share the floorplan, the macro and pin placement, the grid and the clock
trunk, and one layout, closed with the 90 MHz constraints, is judged at both periods.
The figures as built in this section name the 75 MHz layouts that they come from (rt-3,
rt-15). The first layout closed at 90 MHz is rt-16, and the release layout is rt-18.

============================ ================================================
item                         value
============================ ================================================
die bounding box             3,100 x 2,655 um
notch                        x > 1,550 um, y > 1,350 um
L area                       6.208 mm2 (core polygon 6.181 mm2)
SRAM area                    8 x 683.1 x 416.54 um = 2.28 mm2
standard-cell area           0.442 mm2 after the scan swap (first synthesis)
utilization at floorplan     (cells, taps and macros) over the L core, 45.0%
============================ ================================================

The lower leg holds the line buffers, as two groups of four SRAMs: channels 0 and 1 in
the near (left) leg and channels 2 and 3 in the far (right) leg. No macro is flush
with the core edge, because every SRAM edge carries pins in use and met1 to met4 are
blocked over the macro. Each keeps 40 um to the core edge and 60 um to its neighbours.
A group is then 40 + 683.1 + 60 + 683.1 = 1,466 um wide, which leaves a central
channel of about 168 um for the output port, and 40 + 416.5 + 60 + 416.5 + 40 = 973 um
high, which leaves a decoder band of about 370 um under the rx edge. The lower row is
placed R0 and the upper row MX, so that both rows' dout1 and clk1 face the channel
between the rows. Each top edge sits at a set offset above a multiple of 6.9 um, the
global routing cell: 0.8 um for the lower row, whose read pins face up, and 1.74 um
for the mirrored upper row, whose write pins face up. Trial global routes with 1.5 um
on the lower row and 0.8 um on the upper row found no vertical track over those pins.
``flow/macros.tcl`` places the SRAMs by channel and word, with the even SRAM of each
channel in the inner column, toward the output port.

============================== ====== ===========================================
SRAMs (rt-3)                   orient lower left corners, odd and even (um)
============================== ====== ===========================================
channel 0 (``u_lb0``)          R0     (41.40, 46.56) and (784.76, 46.56)
channel 1 (``u_lb1``)          MX     (41.40, 523.60) and (784.76, 523.60)
channel 2 (``u_lb2``)          R0     (2,375.44, 46.56) and (1,632.08, 46.56)
channel 3 (``u_lb3``)          MX     (2,375.44, 523.60) and (1,632.08, 523.60)
============================== ====== ===========================================

As built, the SRAMs keep 40.02 um to the left and right core edges and 43.84 um to the
bottom one, 60.26 um between the two of a row and 60.5 um between the rows. The top
edges lie at y = 463.10 um (0.8 um above 67 x 6.9 um) and 940.14 um (1.74 um above 136
x 6.9 um). The central channel between the groups runs from x = 1,467.86 to 1,632.08
um (164.22 um). It is 4 um narrower than planned, because the groups are measured from
the core edges, which lie about 1.4 um inside the die, and the columns snap to the
0.46 um site grid. Soft blockages keep global placement out of the 60 um channels
inside each group, whose mouths the SRAM pins crowd.

Placement as built
~~~~~~~~~~~~~~~~~~

The output port is centred on the central channel as planned, but the forward path
does not follow the data flow of the plan. The placer puts the aligner at the inner
corner of the notch and the forward FIFO and the decoder in the upper left leg, and
leaves the decoder band nearly empty:

============================= ====== ============== ================================ ========= ====
unit (rt-3)                   cells  centroid (um)  bounding box (um)                upper leg band
============================= ====== ============== ================================ ========= ====
rx aligner (``u_aligner``)    2,065  (1,462, 1,433) (1,337, 1,331) to (2,239, 1,557) 93%       3%
forward FIFO (``u_fwd_fifo``) 1,753  (1,335, 1,625) (1,188, 1,497) to (1,479, 1,731) 100%      0%
RS decoder (``u_decoder``)    13,976 (943, 1,559)   (451, 1,220) to (1,248, 2,039)   85%       0%
packet demux (``u_demux``)    1,365  (390, 1,544)   (304, 1,418) to (832, 1,723)     100%      0%
output port (``u_output``)    3,075  (1,503, 533)   (192, 358) to (2,999, 1,040)     0%        0%
============================= ====== ============== ================================ ========= ====

A unit's cells are the standard cells whose instance name begins with the unit's
instance (fill, taps and antenna diodes aside), and the centroid is weighted by cell
area. The upper leg is y > 1,350 um. The band is the part of the far leg above its
SRAM group, x > 1,548.34 um and y = 940.14 to 1,346.40 um.

The rx words therefore travel 480 to 790 um from their pins (x = 1,940 to 2,253 um) to
the aligner, which lies against the notch's vertical edge. The forward FIFO lies above
it and to the left, the decoder fills the middle of the upper leg (15% of its cells
reach below y = 1,350 um, above channels 0 and 1), and the demux lies near the left
edge beside the command queue, the counters and the AHB slave. The band holds 231
logic cells in rt-3: 122 of line buffer 3, 63 of the aligner, the fwd_clk root mux and
45 cells that the flow added, 33 of them input buffers of the rx pins. Timing closes
this way (so-3: +0.029 ns of core_clk setup slack at ss). The decoder's region 0,
3,116 flops in one leaf tree, sets the core_clk insertion delay (``runs/cts-3.rst``).

Decoder band
~~~~~~~~~~~~

The band was to get a density screen, so that the decoder's XOR cones would spread
over it instead of crowding the rx pins. Global placement and legalization both read a
partial blockage (``-max_density``) as a full one, so ``flow/macros.tcl`` builds the
screen from soft blockages on every other row: 67 rows of 2.72 um across the far leg,
between y = 981.92 and 1,346.40 um. Global placement sees half of the band and
legalization all of it.

The screen is kept in the flow. In rt-3 the band is nearly empty, so the screen has
almost nothing to act on. It stays for a placement that brings the decoder into the
band, where its cones would crowd the rx pins again. The fence of run pl-4d held 88 to
99% of the decoder, the forward FIFO and the aligner in the band. Both fences of pl-4
squeezed the output port into the central channel, cost 0.7 to 1.1 ns of core_clk
setup slack at ss against pl-2 and left about 350 timing buffers for legalization to
move by up to 1,320 um, so they were not adopted (``runs/pl-4.rst``).

Pins and grid
~~~~~~~~~~~~~

============================== =========================================================
edge                           pins
============================== =========================================================
left                           AHB-Lite, core_clk (about y = 1,200 um), core_rst_n,
                               hclk, hresetn, test, gpio_in
notch, horizontal inner edge   phy_rx_data, phy_rx_valid, fwd_clk, fwd_rst_n
notch, vertical inner edge     phy_tx_data, phy_tx_valid, bc_clk, bc_rst_n
bottom                         m_axis_*
============================== =========================================================

The integration guide (``doc/integration.rst``) gives every pin's layer and position.
The core_clk gate bank lies at the pin. Its 17 gates stand in a column at x = 19.8 um,
from y = 1,157 to 1,244 um, each with its enable flop beside it, and the buffers of the
enable flops and of the bank gates at x = 10.6 um (cell centres, rt-15). The delay
chain of the enable flops, new in release 1.3, is placed as a row at the pin's height
from 50 um inside the left core edge, one cell every 6 um. Each SRAM port gate stands
within about 25 um of its macro's clock pin: the write gates below the lower row
(y = 83 to 86 um) and above the upper row (y = 894 to 896 um), and the read gates in the
channel between the rows (y = 483 to 505 um).

Signals and clocks route on met1 to met4. The grid has met1 rails, met4 vertical
straps and met5 horizontal straps at the chip grid's pitch over the whole L, which are
the block's supply pins. In rt-3 the met5 straps are 1.6 um wide at 27.2 um for each
net (97 of each) and the met4 straps 1.6 um wide at 27.14 um. The SRAM supplies
(``vccd1``, ``vssd1`` on met4) join the met5 straps through a macro grid. The static
drop must not exceed 3% per rail with 8 mW for each SRAM.

Compact outline
~~~~~~~~~~~~~~~

The compact outline is a derivative of release 1.3 that takes back the area of the
decoder band, which the L leaves nearly empty (Placement as built). It has the same RTL,
SRAMs, pins, interface, clocks, modes and speed grades, and its bottom leg is 272.0 um
lower. The flow builds it with ``OUTLINE=compact`` in ``build/compact/``, beside the L,
which stays the default build and is unchanged (``flow/outline_l.mk`` and
``flow/outline_compact.mk`` hold the two polygons and the settings that differ).

============================ ================================== ==================================
item                         L                                  compact
============================ ================================== ==================================
die bounding box             3,100 x 2,655 um (8,230,500 um2)   3,100 x 2,383 um (7,387,300 um2)
outline                      (0, 0), (3100, 0), (3100, 1350),   (0, 0), (3100, 0), (3100, 1078),
                             (1550, 1350), (1550, 2655),        (1550, 1078), (1550, 2383),
                             (0, 2655)                          (0, 2383)
notch                        1,550 x 1,305 um                   1,550 x 1,305 um
area of the L                6.208 mm2 (core 6.181 mm2)         5.365 mm2 (core 5.338 mm2)
utilization at floorplan     45.0%                              51.9%
floorplan check windows      43 to 47%, placed at most 52%      50 to 54%, placed at most 56%
core over the upper row      406 um under the notch             134 um under the notch
decoder band screen          every other row                    none
============================ ================================== ==================================

The cut is 272.0 um because that is 10 met5 strap pitches (27.2 um), 100 rows (2.72 um)
and 400 met3 tracks (0.68 um). With the PHY abutted at the notch the compact block sits
272.0 um higher on the chip than the L, so its met5 straps stay on the chip grid's lines
and the rows and the pins of the notch's vertical edge stay on their grids. A cut of 270
um would put every strap 2.0 um off the chip's line of its net. The block still needs the
full width of 3,100 um for its two SRAM groups, and the utilization rises to 51.9% at the
floorplan because the cells, taps and macros are the same.

The SRAM rows, orientations and channels are those of the L. Over the upper row (top at
940.14 um) 134 um of core remain under the notch, shared by the upper row's write pins,
the input buffers of the rx pins and the trunk's run to the far leg, so the band gets no
density screen.

Both PHY interfaces keep their pin order, layers and offsets from the notch's inner
corner: the rx run starts 390 um right of the corner at a 9.2 um pitch, and the
back-channel run 70 um above it at 6.8 um (``flow/pins.tcl`` places them from the corner
that it finds in the die polygon). On the left edge the test pins, core_clk and the GPIO
inputs stay at the L's heights, so core_clk stays at y = 1,199.86 um and its gate bank
between y = 1,156 and 1,244 um, clear of the channel-1 upper SRAM (top at 940.14 um) and
of its row cut, and the distances from the test_clk pin to the domain muxes are kept. The
AHB run keeps its start at y = 1,439.90 um and takes a pitch of 9.52 um instead of 10.88
um, so that its last pin lies 48.2 um under the top edge. The AXI pins stay under the
central channel.

The trunk script takes each region's routing allowance from the outline's own file
(``flow/trunk_l.tcl``, ``flow/trunk_compact.tcl``). ``make trunk-corrections`` sets each
region's routed latest sink at ss against the tree step's estimate and writes the file,
and a change of the file reruns the flow from the tree step. The L's allowances were
measured on rt-29, whose trees the flow builds now, and the compact outline's on rt-28, the
layout of release 1.5's RTL before the branch nets were split. On the compact outline the
regions whose leaf trees the split changes keep none (``TRUNK_KEEP_NONE``), since their
measured shift belongs to the old trees: regions 2, 4, 6 and the ungated sinks. The L once
kept none for its rebuilt regions too, and region 6 then routed 0.18 ns later than the
median region against its estimate, because its sinks lie on both sides of the output
port's SRAM row, whatever its tree (``runs/rt-29.rst``). No allowance measured on one outline is used on the other. The SRAM branches keep none: routed, they come
out 0.13 to 0.19 ns earlier than the median register region, and that is the margin of
the SRAM read, which launches on the falling edge and is caught by the output register
half a cycle later.

Global route can still take a trunk net round a crowded channel, which no allowance
foresees. On the L, global route therefore ends with a trim (``flow/global_route_detours.tcl``):
a region whose tap is reached later on the global routes, against the placement estimate
that the tree step balanced, than the median region by more than 0.04 ns gives up trunk
padding, 0.021 ns a cell, rounded up. In rt-31 region 15's tap net went 250 um round a
crowded stretch of the channel, and its tap came 0.089 ns late against the median, while
every other region lay within 0.04 ns of it. Five of its six cells came off, worth 0.185 ns
at global route, so the region ended early (``runs/rt-31.rst``).

The allowances themselves are good to about 0.1 ns: measured against their estimates, the
L's regions moved by up to 0.11 ns between rt-29 and rt-31, and a padding cell is worth
about twice as much routed as in the tree step's estimate. That is as much as the margin
under the insertion limit, and rt-31 missed it by 0.011 ns in region 9. So the L's
routing ends with a trim on the routed layout (``flow/route_trunk_trim.sh``, between
detailed routing and the fill cells): each region's latest sink is read on the extracted
routes at ss, and a region later than the median region by more than 0.06 ns gives up
padding cells, 0.071 ns a cell, rounded up. The cells only load the trunk, so no router
runs: the wire branches that serve only their inputs are cut from the trunk net's routed
wire, and every other shape is written back as it was. On rt-31's routes it took two of
region 9's four cells off, worth 0.040 ns each, and rt-32 meets core_clk insertion at
3.439 ns (``runs/rt-32.rst``). The detailed router was tried for the cut and not kept: on
the routed layout it read the double-spacing clock nets' own jogs as spacing faults and
routed those nets again.

The compact outline runs neither trim, since either would change its signed-off layout
rt-30. On rt-30 its taps lie within 0.017 ns of the median,
so it would take nothing off. A new layout of the compact outline should run it.

Two routing settings differ from the L's. Global route keeps no track reserve, since
along the SRAMs' top and bottom edges a routing cell has one or two vertical tracks and
the L's 10% reserve rounds a single track down to none (``runs/rt-23.rst``). After global
route, drivers of strength 2 whose loads see more than 0.45 ns are sized up as well as
those of strength 0 and 1, since the upper leg is denser and its routed wires longer than
the estimate (``runs/rt-20.rst``).

On both outlines the screen runs after ``repair_design``, again after the timing repair and
once more after antenna repair, each time until a pass sizes nothing, since the timing
repair may remove a buffer that the screen counted on (``runs/rt-25.rst``). The screen's
margin is set by how much the routed slew exceeds the global-route estimate. On rt-24 the
3,037 signal nets over 0.4 ns routed at ss came out at 1.07 times their estimate at the
median and 1.51 times at most, whatever the driver strength. With that ratio a net screened
at 0.45 ns routes at 0.68 ns or less, and the screen could go no higher than 0.498 ns and
still hold the 0.75 ns limit, so 0.45 ns leaves about 10% beyond the worst ratio seen.

The slew screen does not see a weak driver whose routed wire is slow but whose estimated
edge is fast. On rt-27 an ``a21oi_2`` on the SRAM read into the output register took
0.18 ns at global route and 0.56 ns routed, and its path lost 0.25 ns between the repair
at global route and sign-off. That repair therefore works to a setup margin of 0.4 ns, not
0.15 ns. Before it the constraints are read again, so that the port budgets count from the
mean clock arrival of the global-route estimate, as at sign-off. Global route gets 100
rounds to remove overflow instead of 30.

Placement as built, compact outline
"""""""""""""""""""""""""""""""""""

The forward path follows the data from the rx pins at the notch's inner corner toward
the left edge, as on the L. The band over the far upper SRAM row is too low to hold the
decoder (14,100 cells), so the aligner sits at the inner corner, against the notch's
vertical edge and next to the rx pins, the forward FIFO to its left, the decoder in the
middle of the upper leg and the demux near the left edge, above the channel-1 SRAMs,
whose write ports face up. The line buffers' write data thus runs down from the demux
into both SRAM groups, and the read data from the rows' shared channel into the output
port in the central channel.

============================= ====== ============== ================================ ========= ====
unit (rt-24)                  cells  centroid (um)  bounding box (um)                upper leg band
============================= ====== ============== ================================ ========= ====
rx aligner (``u_aligner``)    2,027  (1,469, 1,220) (1,334, 1,059) to (2,246, 1,334) 97%       3%
forward FIFO (``u_fwd_fifo``) 1,740  (1,298, 1,385) (771, 1,269) to (1,458, 1,497)   100%      0%
RS decoder (``u_decoder``)    14,107 (850, 1,424)   (406, 1,130) to (1,242, 1,832)   100%      0%
packet demux (``u_demux``)    1,334  (329, 1,413)   (241, 953) to (456, 1,633)       92%       0%
output port (``u_output``)    1,929  (1,505, 537)   (13, 26) to (3,087, 1,008)       0%        0%
============================= ====== ============== ================================ ========= ====

The columns are those of the L's table (Placement as built), here with the upper leg at
y > 1,078 um and the band at y = 940.14 to 1,078 um; ``scripts/unit_table.py`` writes the
table from a database. Against the L (rt-18) the aligner and the forward FIFO lie about
225 um lower, as the rx pins do (272 um), and the decoder and the demux, which reach
down toward the SRAM rows, about 120 um lower, so the forward path is shorter than on the
L. The band holds 272 logic cells: 142 of line buffer 3 (its write side, over the upper
row), 59 of the aligner, 33 input buffers of the rx pins, 19 of line buffer 2 and 19 that
the flow added or the clock roots.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 6680c4d, and with it the outline, which chip integration
may add to the block's limits. The figures come from the routed run rt-3:

============================ ================================================
item                         value at freeze
============================ ================================================
die bounding box             3,100 x 2,655 um (8.231 mm2)
die outline                  the L above, 6.208 mm2
L core area                  6,181,330 um2
utilization of the L         45.0% at the floorplan, 46.6% routed
============================ ================================================

Utilization counts standard cells, taps and macros (no fill, decap or antenna
diodes) over the core polygon.

Release 1.2 changes the frozen RTL for power only, at commit 585d6ab: the SRAM port
gates, the banks of the codeword delay buffer, the counters' sums on the free root and
the narrower line-buffer terms (Clocking and clock gating). The outline, the pins, the
ports and the registers are those of the freeze.

Release 1.3 adds the 90 MHz grade and changes the RTL in two places: the core copy of
``hresetn`` starts at an hclk register (Resets), and TREADY only enables the output
register (Output port), with the port's behaviour unchanged cycle for cycle. The flow
clocks the enable flops through a delay chain (Clocking and clock gating). The outline,
the pins, the ports and the registers are again those of the freeze.

Scan
----

Eight scan chains (``scan_in[7:0]`` to ``scan_out[7:0]``) are stitched by location
after placement. A chain never mixes clock domains except through a lockup latch
(``sky130_fd_sc_hd__dlxtn_1``), and no chain ends on a synchronizer's first stage.
