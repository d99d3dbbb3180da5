cebalrai_roi, first placement with the partition's views
========================================================

The top was placed on its floorplan (3,319.20 x 2,589.30 um, the four partitions in a 2 x 2 array 60 um apart, the readout macros at the east end of the north strip) with the partition's abstract and one Liberty view a corner.

========================== ==============
item                       value
========================== ==============
top's own placed cells     29,281
flip-flops                 5,328
cell area                  557,309 um2
setup slack, slow, ideal   -0.527 ns
hold slack, slow, ideal    -0.713 ns
========================== ==============

The setup miss is 6.1% of the 8.695 ns period, just over the 5% that the trial placement aims at. Hold is not yet repaired at this stage. The place stage of the flow first stopped on eight endpoints that it counted as unconstrained, the partitions' reset pins. The abstract gives those pins no timing check, and the mode SDCs bound them with ``set_max_delay -to``. After the clock tree, the flow SDC let ``clk_pll`` and ``clk_sys`` reach the core registers through the mux as well as the generated core clocks, which gave paths of -10.2 ns that the silicon does not have. Both are being corrected in the flow, and the top's global route, which checks the side strips and the central channel (design review R3), has not been judged yet.

A second placement, with the flow's corrections to the reset endpoints and to the clocks through the mux, reached the end of the place stage with 29,346 cells and setup slack of -0.756 ns at the slow corner (-1.437 ns in total), hold -0.640 ns before repair. The placer's congestion estimate (``cebalrai_roi_place_congestion.png``) shows the upper halves of both side strips and the east end of the north strip, beside the readout macros, nearly full, and the channels between the partitions in use along their length. The top's global route, which decides whether the side strips must widen (design review R3), was not run in this pass.
