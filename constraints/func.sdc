# Valemount-DES functional mode

source /opt/signoff/sdc.tcl

# The speed grade: core_clk's period and setup uncertainty (3%). This file is the 75 MHz grade;
# constraints/func_90.sdc sets the 90 MHz grade's figures and sources it. Every bound of one core_clk period
# below takes the grade's period.
if {![info exists core_period]} {
  set core_period 13.333
  set core_setup_uncertainty 0.400
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fwd_clk -period 16.000 [get_ports fwd_clk]
create_clock -name bc_clk -period 40.000 [get_ports bc_clk]
create_clock -name hclk -period 20.000 [get_ports hclk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.480 [get_clocks fwd_clk]
set_clock_uncertainty -setup 1.200 [get_clocks bc_clk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# The root muxes pass the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]

# Scan flops take their functional input. The flow leaves scan_en free (scan_enable_free) so that repair also times the shift paths.
if {![info exists scan_enable_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/common.sdc

# forward PHY, at the fwd_clk pin
set phy_rx [get_ports {phy_rx_data[*] phy_rx_valid}]
set_input_delay -clock fwd_clk -max 5.6 $phy_rx
set_input_delay -clock fwd_clk -min 1.0 $phy_rx

# back-channel PHY, at the bc_clk pin
set phy_tx [get_ports {phy_tx_data[*] phy_tx_valid}]
set_output_delay -clock bc_clk -max 16.0 $phy_tx
set_output_delay -clock bc_clk -min -1.5 $phy_tx

# AXI4-Stream
set axi_clock [at_mean_arrival core_clk]
set axi_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser m_axis_tdest[*] m_axis_tvalid}]
set_output_delay {*}$axi_clock -max 6.0 $axi_out
set_output_delay {*}$axi_clock -min 0.0 $axi_out
set_input_delay {*}$axi_clock -max 6.0 [get_ports m_axis_tready]
set_input_delay {*}$axi_clock -min 0.0 [get_ports m_axis_tready]

# AHB-Lite, with hresetn as an hclk input
set ahb_clock [at_mean_arrival hclk]
set ahb_in [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$ahb_clock -max 10.0 $ahb_in
set_input_delay {*}$ahb_clock -min 0.0 $ahb_in
set_output_delay {*}$ahb_clock -max 10.0 $ahb_out
set_output_delay {*}$ahb_clock -min 0.0 $ahb_out

# gpio_in and the reset pins have no clock. Each path from them is bounded to one core_clk period and has no hold check.
# hresetn is not among them: it is an AHB input, sampled by an hclk register, and timed with the AHB budget above.
set asynchronous_in [get_ports {gpio_in[*] core_rst_n fwd_rst_n bc_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_in
set_false_path -hold -from $asynchronous_in

# Crossings between the asynchronous clocks. Every path between two of them is bounded to one core_clk period
# of the grade, from either edge of the launching clock, and has no hold check (each crossing is a synchronizer,
# a Gray pointer or a held word, named in the sign-off configuration's crossings). The bounds also cover the
# scan hops through the lockup latches (scan_lockup_*) where a chain passes from one clock's flops to
# another's. A lockup latch opens on the falling edge of the clock before it and carries nothing in this mode,
# since scan_en holds every flop on its functional input; timed by the edge pairs of the two asynchronous
# clocks it would get a window of about 1 ns or less at 90 MHz, so it takes the crossing's bound like every
# other path between the clocks. The shift mode times every hop against test_clk.

# Forward FIFO (Gray pointers, words read by the synchronized pointer), slot toggle, and the scan hops between
# the fwd_clk and core_clk chains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fwd_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fwd_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fwd_clk]

# Slot request with its held frame, the acknowledge, and the scan hops between the core_clk and bc_clk chains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks bc_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks core_clk]

# Command push, configuration, snapshot, response FIFO, the hresetn copy and the core's joint reset synchronizer,
# both from the hclk register of hresetn, and the scan hops between the hclk and core_clk chains.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The bound from core_clk also takes the path from scan_in[0] into the hclk chain head, whose budget is the nominal
# one against core_clk given below and which carries nothing with scan_en at 0.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# The scan hop from the bc_clk flops into the fwd_clk flops of chain 7 (scan_lockup_7_1). The stitch orders each
# chain's domains from its scan pin, which puts the other hops at hclk to core_clk and core_clk to bc_clk, so no
# other pair of these clocks shares a path.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks bc_clk] -to [get_clocks fwd_clk]
set_false_path -hold -from [get_clocks bc_clk] -to [get_clocks fwd_clk]

# scan ports
# They carry nothing in this mode, since scan_en holds every flop on its functional input and scan_mode holds
# scan_out low, so the tester's budgets belong to the shift mode. A nominal budget against core_clk's mean
# arrival keeps a bound on the paths from scan_in into the chain heads of the other domains.
set scan_clock [at_mean_arrival core_clk]
set_input_delay {*}$scan_clock -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_clock -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0 [get_ports {scan_out[*]}]
