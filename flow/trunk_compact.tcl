# Trunk corrections of the compact outline

# Estimates for the first compact layout: the L's corrections (flow/trunk_l.tcl), until the compact layout's
# own routing has been measured by scripts/trunk_corrections.py.
variable bank_allowance 0.25
variable region_allowances {2 0.16 6 -0.07}
