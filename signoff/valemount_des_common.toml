# Valemount-DES sign-off settings of both speed grades and both outlines, included by every configuration. One
# layout of an outline serves both grades: the configurations of an outline name the same files (those of the L
# in signoff/valemount_des_files.toml, those of the compact outline in signoff/valemount_des_compact_files.toml)
# and differ only in their locked limits, their design file (the bench's core_clk period) and their constraints.

# a flat block of 44,000 cells and eight SRAMs: every tool gets three times its usual time
patience = 3

[[timing.macro_pin]]
name = ["u_lb*/u_sram_*/u_macro/addr0", "u_lb*/u_sram_*/u_macro/addr1", "u_lb*/u_sram_*/u_macro/wmask0"]
reason = "the SRAM view limits the slew at addr0, addr1 and wmask0 to 0.04 ns, which no sky130_fd_sc_hd driver meets at the slow corner, so the set_max_transition of 0.75 ns in constraints/common.sdc binds them instead"

# The met5 straps are the block's supply pins, so the drop is judged from them and no power.sources are given.
[power]
workload = "test=workload,seed=1"

# hresetn is released on an hclk edge by the fabric and timed like the other AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

# In the functional mode the scan ports carry nothing, and a nominal budget bounds the paths from scan_in.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# In scan shift every port is timed against the tester's test_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from one clock domain into the next"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "the slave treats every burst beat as a single transfer and ignores protection, and only htrans[1] tells an active transfer (NONSEQ or SEQ) from IDLE or BUSY"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["gpio_in"]
reason = "asynchronous inputs, each through its own two-stage synchronizer on the free core root"

[[crossing]]
scheme = "synchroniser"
from = ["u_aligner.slot_toggle"]
reason = "slot toggle from fwd_clk, edge detected in core_clk after two stages. Only the joint reset of fwd_clk, asserted while core_rst_n is asserted too, clears it, so its edges are granting headers alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_slot.slot_request", "u_framer.ack"]
reason = "request and acknowledge levels of the four-phase slot handshake between core_clk and bc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.push_request", "u_cmd_receiver.push_ack"]
reason = "request and acknowledge levels of the four-phase command push between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.config_request", "u_config.config_ack"]
reason = "request and acknowledge levels of the four-phase configuration update between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.snapshot_request", "u_counters.snapshot_ack"]
reason = "request and acknowledge levels of the four-phase counter snapshot between hclk and core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_fwd_fifo.write_gray_q", "u_fwd_fifo.read_gray_q"]
reason = "Gray pointers of the forward FIFO, one bit changing per step. A fwd reset alone leaves the write pointer as it is, and the read side empties the FIFO by taking the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_resp_fifo.write_gray_q", "u_resp_fifo.read_gray_q"]
reason = "Gray pointers of the response FIFO, one bit changing per step. Only the joint resets clear them, and a reset of one side alone is answered by the other side's clear, which takes the synchronized pointer"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fwd_rst_n", "bc_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released by a two-stage reset synchronizer in its own domain. The copies in the other domains pass two-stage synchronizers and clear synchronously. core_rst_n also enters the joint reset synchronizers of fwd_clk and hclk, which assert only while fwd_rst_n or hresetn is asserted too."

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.hresetn_hclk_q"]
reason = "the core copy of hresetn, from the hclk register that falls with hresetn and rises on the first hclk edge after its release, through a two-stage synchronizer on core_clk applied as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.hresetn_hclk_q"]
modes = ["func"]
reason = "the hclk register of hresetn asserts the core's joint reset synchronizer, with core_rst_n, at once, and the synchronizer releases it after two core_clk edges"

# held words
[[crossing]]
scheme = "qualified"
from = ["u_fwd_fifo.storage_q"]
reason = "forward FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_resp_fifo.entry_q"]
reason = "response FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_slot.frame_hold"]
reason = "72-bit slot frame, held while the slot request is high and loaded by the framer on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.push_entry"]
reason = "64-bit command entry, held while the push request is high and written into the queue on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_receiver.push_result"]
reason = "push result, held with the acknowledge and taken by the AHB slave on the synchronized acknowledge. It has no reset, so a core reset cannot change it while the synchronized acknowledge is still high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.config_channel_enable", "u_ahb.config_gate_permit"]
reason = "configuration fields, held from the request until the acknowledge falls, copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.counter_shadow", "u_counters.core_status_shadow", "u_counters.camera_gpio_shadow"]
reason = "snapshot shadows, loaded only on a synchronized request and read by the AHB slave once the synchronized acknowledge has marked them valid. They have no reset, so a core reset cannot change them while the valid flag still stands"

[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "phase_q is reset to IDLE and every next phase is one of the nine named codes, so no input reaches the default of the phase sequencer"
