# Post-tree timing repair

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Split the leaf nets whose clock pins see slow edges, until no part is slow (the limit and the rounds are
# those of flow/clock_trunk.tcl, whose trial trees are split the same way), then set the trunk padding again
# on the built trees.
for {set round 0} {$round < $clock_trunk::split_rounds} {incr round} {
  if {[clock_trunk::split_leaves $clock_trunk::split_limit] == 0} break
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
# Their cells stay dont_touch, and repair leaves clock nets alone. The SRAM read stubs stay held, and so does
# the test_clk path to the clock muxes until the repair after global route is done (flow/global_route.tcl),
# since the flow knows test_clk only as a virtual clock and repair would buffer that path as data.
proc held_test_path {net} {
  if {[string match clock_test_* [$net getName]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match clock_test_* [[$iterm getInst] getName]]} { return 1 }
  }
  return 0
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ![string match */read_data_* [$net getName]] && ![held_test_path $net]} {
    $net setDoNotTouch 0
  }
}
