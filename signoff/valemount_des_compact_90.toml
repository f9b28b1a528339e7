# Valemount-DES, 90 MHz grade on the compact outline: core_clk at 11.111 ns, every other clock as in the 75 MHz
# grade. The bench runs at the period of design_90.json. The settings shared with the other configurations are in
# signoff/valemount_des_common.toml.
include = ["signoff/valemount_des_compact_90.limits.toml", "signoff/valemount_des_common.toml",
  "signoff/valemount_des_compact_files.toml"]
design = "design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/func_90.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_90.sdc"]
