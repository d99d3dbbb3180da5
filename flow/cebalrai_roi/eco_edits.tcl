# timing repair only
# On the routed top, repair_design's long-wire buffers sat on their Steiner
# points among the partitions, and legalization took them up to 1.5 mm from
# their loads: single sg13g2_buf_1 cells then drove 1,250 fF with up to
# 9.8 ns of slew, and a setup path read -3.29 ns. The slew and capacitance
# misses of the route stage stay for a placement-aware repair before routing.
repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
