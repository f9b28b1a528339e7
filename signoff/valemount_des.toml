include = "signoff/valemount_des.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/valemount_des/rtl/1_2_yosys.v"
odb = "build/flow/results/sky130hd/valemount_des/rtl/6_final.odb"
gds = "build/flow/results/sky130hd/valemount_des/rtl/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[power]
workload = "test=workload"

# hresetn is released on an hclk edge by the fabric and timed like the other AHB inputs
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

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

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[coverage.exclude]]
module = "ahb_slave"
text = ["default: begin"]
reason = "phase_q is reset to IDLE and every next phase is one of the nine named codes, so no input reaches the default of the phase sequencer"
