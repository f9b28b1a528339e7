# Post-tree timing repair

# Read the constraints again with the tree built, so that the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
