# setup repair
# Legalizing the placed top moved cells by up to 540 um and left the link
# registers at the partitions' edges 0.4 to 0.8 ns short, behind long
# unbuffered wires from the north strip. Setup is repaired once the placement
# is legal, so that the tree is built on a placement near timing. Hold waits
# for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_COMMON)/place_checks.tcl
