# Valemount-DES, 75 MHz grade on the L: core_clk at 13.333 ns. The settings shared with the 90 MHz grade and the
# compact outline are in signoff/valemount_des_common.toml.
include = ["signoff/valemount_des.limits.toml", "signoff/valemount_des_common.toml",
  "signoff/valemount_des_files.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Release 1.2 recovers power: the workload at tt must stay 30% below the 140.0 mW of release 1.1 (so-7).
[[goal]]
figure = "power_mw"
max = 98.0

