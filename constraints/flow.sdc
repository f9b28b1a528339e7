# Valemount-DES flow constraints

# Read the functional mode with scan_en free, so that placement and repair see the shift paths in their own domains.
set scan_enable_free 1
source constraints/func.sdc

# scan_en is timed like scan_in, on the virtual test_clk of the functional constraints.
set_input_delay -clock test_clk -max 10.0 [get_ports scan_en]
set_input_delay -clock test_clk -min 0.0 [get_ports scan_en]

# scan_en and scan_in matter only in scan, where every register runs on test_clk. Each path from them is
# bounded to one test_clk period and has no hold check, which the shift mode makes against test_clk.
foreach functional {core_clk fwd_clk bc_clk hclk} {
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks $functional]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks $functional]
}
