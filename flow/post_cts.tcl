# Post-tree timing repair

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Split the leaf nets whose clock pins see slow edges (twice, for parts that are still slow), then set the trunk padding again on the built trees.
# 0.2 ns at ss keeps the clock pins within 150 ps at the typical corner.
clock_trunk::split_leaves 0.20
clock_trunk::split_leaves 0.20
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
# Their cells stay dont_touch, and repair leaves clock nets alone.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
