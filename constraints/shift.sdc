# Valemount-DES scan shift mode

source /opt/signoff/sdc.tcl

# The speed grade: this file is the 75 MHz grade; constraints/shift_90.sdc sets the 90 MHz grade's core_clk
# period and sources it. Only the bound on the held inputs below follows it.
if {![info exists core_period]} {
  set core_period 13.333
}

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
set tester_in [get_ports -filter "direction == input" {ahb_* gpio_in[*] phy_rx_* m_axis_tready scan_in[*]}]
set_input_delay {*}$tester -max 10.0 $tester_in
set_input_delay {*}$tester -min 0.0 $tester_in
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]

# The reset pins are held inactive through a shift. Like the functional mode's asynchronous inputs, they have
# no budget, and each path from them is bounded to one core_clk period and has no removal or hold check.
set held_in [get_ports {core_rst_n fwd_rst_n bc_rst_n hresetn}]
set_max_delay $core_period -ignore_clock_latency -from $held_in
set_false_path -hold -from $held_in

# While scan_en is 1 every scan flop loads SCD, so no path into a D or DE pin is real in this mode. The shift
# simulation on the final netlist (scripts/scan_shift_sim.sh) moves patterns through every chain, which shows it.
set scan_flops [concat [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] \
  [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sedf*"]]
set_false_path -to [get_pins -of_objects $scan_flops -filter "direction == input && name =~ D*"]
