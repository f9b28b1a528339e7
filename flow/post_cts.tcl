# Post-tree timing repair

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Split the leaf nets whose clock pins see slow edges, until no part is slow, then set the trunk padding again on
# the built trees. Routed, a clock pin's edge at tt is about 1/1.56 of that at ss, so 150 ps at tt is 0.23 ns
# at ss. Two fixed rounds at 0.2 ns left a part of three sinks 500 um apart at 0.33 ns routed (runs/rt-4.rst);
# the rounds now go on until no part is over 0.18 ns.
for {set round 0} {$round < 5} {incr round} {
  if {[clock_trunk::split_leaves 0.18] == 0} break
}
clock_trunk::trim

estimate_parasitics -placement
repair_timing_helper
detailed_placement
# Put the tree's buffers on the supply nets. global_connect skips cells marked dont_touch, so the
# trunk cells are released for it and marked again.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

# Release the trunk nets, which antenna repair after global route must be able to give a diode.
# Their cells stay dont_touch, and repair leaves clock nets alone. The SRAM read stubs stay held.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![string match */read_data_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}
