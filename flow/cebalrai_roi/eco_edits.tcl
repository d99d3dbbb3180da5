# timing repair only
# On an earlier routed top, repair_design's long-wire buffers sat on their
# Steiner points among the partitions, and legalization took them up to
# 1.5 mm from their loads. Long nets are now buffered at placement, and the
# ECO repairs timing alone. It may size across footprints, because the
# changed cells are routed again, and with matched footprints the partition's
# ECO left its worst paths unrepaired.
repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -verbose
