# Valemount-DES scan shift mode

source /opt/signoff/sdc.tcl

# clock
create_clock -name test_clk -period 40.000 [get_ports test_clk]
set_clock_uncertainty -setup 1.200 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]

# Every root mux passes test_clk, the reset pins bypass their synchronizers, and every flop and clock gate shifts.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/common.sdc

# tester, on test_clk
set tester [at_mean_arrival test_clk]
set tester_in [get_ports -filter "direction == input" {ahb_* hresetn *_rst_n gpio_in[*] phy_rx_* m_axis_tready scan_in[*]}]
set_input_delay {*}$tester -max 10.0 $tester_in
set_input_delay {*}$tester -min 0.0 $tester_in
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
