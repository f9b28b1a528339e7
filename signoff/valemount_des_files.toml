# Valemount-DES files of the L, the layout that both speed grades judge

[files]
synth = "build/flow/results/sky130hd/valemount_des/rtl/1_2_yosys.v"
odb = "build/flow/results/sky130hd/valemount_des/rtl/6_final.odb"
gds = "build/flow/results/sky130hd/valemount_des/rtl/6_final.gds"

# The flow reads a run-time copy of the SRAM LEF with antenna gate areas on its inputs (scripts/kit_views.sh).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
