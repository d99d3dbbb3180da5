cebalrai_roi, clock trees by region
===================================

A trial build of the top against views written from the partition's tree stage (``ABSTRACT_SOURCE`` = 4_cts) repeated the fault that the previous session's routed top showed: after the tree stage had closed setup and hold on estimated wires, the flow's global-route repair started from -2.83 ns of setup (``u_readout/ram_write_data[25]``) and -2.60 ns of hold (``u_trk_in/u_fifo/store[1][4]``), stopped at -1.12 ns of setup and added hundreds of hold buffers.

A session that loaded the tree stage's database and reported the same paths on placement estimates and then on a global route showed the cause. The clock net from ``clkbuf_6_12_0_u_test_mux_sys_root_regs`` to ``wire14998`` carried 0.174 pF on the estimate and 0.677 pF routed, and its stage took 1.98 ns instead of 0.33 ns at the fast corner. Of the 1,852 clock nets, the longest had a global-route guide length of 4 to 16 times their half-perimeter: their drivers stood in the central channel (x about 1,640 um) and their sinks in the strips, and the router took the wires round the partitions. The tree builder had placed its branch points among the partitions.

The top's registers lie in three strips and the channels (count on the placed database: about 2,200 sinks in the north strip, 1,260 in the west strip, 1,990 in the east strip and 40 in the channels). The tree stage now splits each tree root's loads by region (the strips and the five arms of the channels, rectangles free of partitions), gives each region a root buffer of its own at its loads' centre, and builds a tree per region. After the tree, each region's buffer gets delay cells until its sinks' mean arrival at the slow corner is within 0.04 ns of the latest region of the same root, and each clock gate whose registers come later than its root's by more than 0.5 ns is taken from the root net itself with delay cells ahead of it. A first tree stage with a limit of 0.1 ns moved 36 gates onto the core root net, which then drove them unbuffered: the gated registers came out 0.6 to 2.7 ns late, later than before, and the stage was stopped and run again with the wider limit.

========================================== =================== ===================
global route of the tree stage's database   whole-core trees    region trees
========================================== =================== ===================
worst hold, flow constraints                -5.31 ns            -0.73 ns
worst setup, flow constraints               -2.97 ns            -0.90 ns
clk_sys registers, spread at slow           (not measured)      0.489 ns
clk_core registers, spread at slow          (not measured)      2.778 ns
========================================== =================== ===================

The first column is the trial build with partition views from the tree stage, the second the build with the partition's final views, region trees and no gate matching. The clk_core spread came from the extrapolator's 718 gated registers, at 5.39 to 5.55 ns against 3.76 to 4.36 ns for the ungated ones (placement estimates). On the same database, taking the gate from the core root net with three delay cells brought their mean to 3.93 ns against the target of 3.88 ns; the gate matching went into the tree stage for the build that follows.

The figures come from probe sessions on the tree stage's databases (estimate_parasitics -placement, then global_route and estimate_parasitics -global_routing in the same session); they are the flow's estimates, not sign-off's.
