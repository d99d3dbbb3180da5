# The tree is built without timing repair, and the constraints are read again
# with the tree in place. They add the reduced-rate clock, which the tree
# builder cannot take, and the port budgets then count from the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
