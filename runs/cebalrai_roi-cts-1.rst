cebalrai_roi, clock trees and the flow's core clocks
=====================================================

The top's first clock tree stage stopped in hold repair (RSZ-0060, 6,335 buffers, -3.56 ns left at ``u_extrap/in_phi[9]``). With the tree built but not repaired, single-corner timing in reduced mode showed why: the clock mux took ``clk_sys`` from a leaf of the ``clk_sys`` tree, so the core tree began 2.7 ns after the ``clk_sys`` port and reached the partitions' ``clk_core`` pins 3.5 ns after their ``clk_sys`` pins.

=============================== ====================== ======================
clock arrival, reduced, slow    mux on the tree's leaf mux ahead of the tree
=============================== ====================== ======================
partition ``clk_core`` pins     6.63 to 6.86 ns        3.60 to 3.82 ns
partition ``clk_sys`` pins      2.92 to 3.46 ns        3.42 to 3.88 ns
top core registers              7.07 to 8.64 ns        4.04 to 5.61 ns
top ``clk_sys`` registers       3.95 to 5.23 ns        4.44 to 5.73 ns
=============================== ====================== ======================

The figures are from the tree stage's placement estimates without derates. Three changes went into the tree stage:

- the mux takes ``clk_sys`` from its test mux's output, and the ``clk_sys`` tree starts behind four nand stages like those that ``clk_sys`` passes to the core root;
- each partition's earlier clock pin gets buffers until its ``clk_core`` and ``clk_sys`` pins differ least against the partition's own crossing hold slack (0.5 ns at slow, 0.165 ns at fast); in the final build this left 0.390 and -0.123 ns (``u_sector0``), 0.014 and -0.070 ns, -0.096 and 0.045 ns, and -0.304 and 0.054 ns at slow and fast;
- the flow's constraints start ``clk_core`` and ``clk_core_reduced`` as clocks of their own at the core root.

The last change decided the stage. With both corners in one session, a generated clock's source latency took the slow corner's mux delay at the fast corner too, so repair saw 0.6 ns of hold skew on every core path that the silicon does not have. It filled them with delay cells, and a routed trial then read -2.37 ns of full-mode setup at slow on ``u_trk_in/u_fifo/read_gray[4]``, through eight ``sg13g2_dlygate4sd3_1``. With clocks of their own at the root, and ``clk_core_reduced`` given the fast corner's mux delay (0.385 ns) as source latency, the same placement ended the tree stage with hold repaired by 446 buffers, and single-corner runs of the mode constraints read -0.013 ns of full-mode setup at slow and +0.078 ns of hold at fast on estimated wires.

In shift mode the scan flip-flops' D inputs carry nothing, but the kit's flip-flops check them whatever SCE holds. Under ``clk_scan`` the short ``clk_cfg`` and ``clk_ro`` trees showed as hold misses of up to 4 ns at the 92 crossing capture registers in the core (the shadows, the readout buffer's read pointer synchronizers and the register port's request synchronizers). Hold is left out there in the shift constraints. Three real misses on scan inputs remained (``u_reset_ro/stage[0]`` SCD at -0.61 ns and both ``scan_in`` pins of ``u_sector0``), which the ECO stage mends.

The global route after the tree overflowed in 72 places at the channels' crossing with the placement's layer adjustments (0.3, 0.3 and 0.1) and in none with 0.2 on Metal2 and Metal3 and 0.05 above (28.3% of the routing resources used).

Not judged here: insertion and skew across the levels, which the project's clock script measures on the routed databases.
