# The top ECO's first-pass repair of route 11 and earlier builds, at commit 75c8a49,
# where a second pass (eco_repair.tcl) followed on the first pass's routes. The
# current flow does not run it.
# timing repair only
# On an earlier routed top, repair_design's long-wire buffers sat on their
# Steiner points among the partitions, and legalization took them up to
# 1.5 mm from their loads. Long nets are now buffered at placement, and the
# ECO repairs timing alone. It may size across footprints, because the
# changed cells are routed again. The session reads nominal parasitics,
# while sign-off's slow corner takes 1.12 times the nominal capacitance, which
# read 0.5 ns worse on the partition's worst path, so setup is repaired to a
# margin of 0.5 ns.
source $::env(FLOW_BLOCK)/eco_grt.tcl
repair_timing -setup -setup_margin 0.5 -repair_tns 30 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
