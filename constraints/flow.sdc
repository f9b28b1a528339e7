# Valemount-DES flow constraints

# Read the functional mode of the 90 MHz grade, which the layout is closed at for both grades, with scan_en
# free, so that placement and repair see the shift paths in their own domains.
set scan_enable_free 1
source constraints/func_90.sdc

# scan_en is timed on a virtual test_clk with the tester's budget.
create_clock -name test_clk -period 40.000
set_clock_uncertainty -setup 1.200 [get_clocks test_clk]
set_clock_uncertainty -hold 0.050 [get_clocks test_clk]
set_input_delay -clock test_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock test_clk -min 0.0 [get_ports scan_en]

# scan_en matters only in scan, where every register runs on test_clk. Each path from it is bounded to one
# test_clk period and has no hold check, which the shift mode makes against test_clk.
foreach functional {core_clk fwd_clk bc_clk hclk} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks $functional]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks $functional]
}

# In scan shift the AHB outputs are timed against test_clk's mean arrival, which comes up to 0.6 ns after the
# hclk tree's own at ss, so the flow holds them 0.8 ns past hclk.
set_output_delay {*}[at_mean_arrival hclk] -min -0.8 [get_ports -filter "direction == output" ahb_*]
