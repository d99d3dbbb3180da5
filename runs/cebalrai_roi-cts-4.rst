cebalrai_roi, clock duty at the tree stage
==========================================

The flow changes of this run are on branch ``duty-comp``, which builds on the inverter-pair trunk and the crossing hold margin of branch ``candidate``. They are not on the main line yet, because no routed top has been signed off with them.

The candidate's tree stage failed ``make check-clock-duty`` at the slow corner, on placement estimates and on its global route, while the fast corner passed. All four partitions' ``clk_core`` pins and up to three group roots lay outside their limits:

.. code-block:: text

   FAIL slow: clk_core partition pins -35.2 to -32.8 ps (window -26 to -7), least group root phase 4.289 ns at u_extrap/clk_stage_north_1_buffer/X (-58.9 ps)
   FAIL slow: clk_core partition pins -32.7 to -28.0 ps (window -26 to -7), least group root phase 4.285 ns at u_extrap/clk_stage_north_1_buffer/X (-62.6 ps)

Cause
-----

Rise and fall arrivals were read pin by pin along the path from the ``clk_pll`` port, at both corners. At slow the core root was already 19.4 ps short. The port wire cost 5.4 ps, because the placer had left the ``clk_pll`` test mux 130 um from its port. The test mux's first nand then took 31.6 ps off the high phase, which its second nand gave back only in part, so the pair cost 15.5 ps. The clock mux's pair added 5.9 ps, and the core test mux's pair took 4.3 ps. Each nand's error followed its load at about 1.5 ps a femtofarad, so the stages' wires, which legalization set when it spread the stages piled on one point, decided the root's figure. The tree from the root to the pins took another 13 to 16 ps, as planned. Behind the extrapolator's ``sg13g2_slgcp_1`` the gate itself took 29.9 ps and its matching chain 13 ps, which left the gated groups 26 to 59 ps short, the two north ones beyond the budget.

The review's findings were also confirmed on the candidate's database. Its repair of long clock nets had put a ``sg13g2_buf_8`` on one ``clk_core`` and one ``clk_sys`` trunk net (``wire17929`` on ``u_test_mux_core_root_trunk_19_net``, which reached 454 um to the ``north_1`` group's chain, and ``wire17933``), since the pairs were released before that step (D7). The clk_sys test mux stood 110 um from the clock mux's nand (D6). The pin fix added no cell in this build, but it could have put one on a clk_core pin (D1).

Fix
---

The tree stage now places the test muxes, the clock mux, the replica and the root buffers in chain order in three rows beside the clock ports, and keeps them firm, so that later legalization cannot move them. In an earlier build the select path's ``sg13g2_buf_1`` was still placed, not firm, and the tree stage's hold buffers pushed it 38 um out of its row, which made the root 12 ps longer. The rows stand as high as the trunk allows. At the port's height the trunk took a stage of its own on its way to the west node, and every group came 68 ps later. The core root now reads -6.4 ps at slow and -3.2 ps at fast.

Behind the extrapolator's gate a ``sg13g2_inv_1`` into a ``sg13g2_inv_8`` replaces the ``sg13g2_buf_8``. The ``sg13g2_inv_1`` rises late on the clock's falling edge, and the pair gives back 15 ps at slow and 6 ps at fast where the buffer gave 5 ps. It also lightens the gate's own load, so the gate takes 26 ps instead of 30.

With the muxes corrected, the partition pins came out -24.8 to -21.5 ps at slow, 1.2 ps inside their window. Each partition's matching pair next to its pin driver now starts on a ``sg13g2_inv_1``, which moves the pins 7 ps longer at slow and 2 ps at fast, the same on all four partitions of both clocks. Other corrections were tried as edits on the tree stage's databases in checking sessions and rejected. A pair of ``sg13g2_inv_1`` as root buffer shortened the high phase by 12 to 15 ps at slow, but the root stage took 95 ps more than the ``sg13g2_buf_2``. At the root, a pair of ``sg13g2_inv_2`` lengthened it by 3 to 14 ps depending on the database, an ``sg13g2_inv_2`` into an ``sg13g2_inv_1`` shortened it by 13 ps and a ``sg13g2_buf_1`` by 18 ps. Two ``sg13g2_inv_16`` as the pin driver moved the pins 13 ps shorter. None of these fell near the 7 ps that were needed.

For D7 the trunk's and pin drivers' pairs and their nets stay fixed through ``repair_clock_nets``, whose limit is now 500 um. The tool does not skip a fixed net that it finds long but stops (``RSZ-3006``), as a session on the candidate's database showed with a 150 um limit:

.. code-block:: text

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'u_test_mux_sys_root_trunk_62_net' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_test_mux_sys_root_trunk_62_net

That is kept as the stage's behaviour, and the 50 um above the stage spacing covers legalization. For D1 the pin fix only adds ``sg13g2_inv_2`` pairs to the clk_sys groups of all four partitions together. It added none here, and a session with the slacks cut to 0.02 and 0.01 ns ran its insert, measure and remove steps once without fault.

``make check-clock-duty-cases`` now runs at slow. At fast the pin buffer case's pin read -36.8 ps on the new database, inside the fast window, and the case no longer failed. At slow it reads -93.1 ps and fails, as it must.

Results
-------

``make check-clock-duty``, one corner a session, on the tree stage's database (placement estimates) and on a global route of it made in a session of its own (``CHECK_ESTIMATE=global_routing``):

=============== ====== ========= ============== ===================== ========================= =========
database        corner core root partition pins worst group root      least register phase      verdict
=============== ====== ========= ============== ===================== ========================= =========
candidate       slow   -19.4 ps  -35.2 to -32.8 4.289 ns (-58.9 ps)   4.297 ns                  FAIL, 7
candidate       fast   -8.4 ps   -8.9 to -8.1   4.328 ns (-19.0 ps)   4.332 ns                  PASS
candidate, GRT  slow   -19.5 ps  -32.7 to -28.0 4.285 ns (-62.6 ps)   4.293 ns                  FAIL, 6
candidate, GRT  fast   -8.7 ps   -9.1 to -7.2   4.327 ns (-20.4 ps)   4.330 ns                  PASS
new             slow   -6.4 ps   -18.0 to -13.2 4.311 ns (-36.3 ps)   4.308 ns                  PASS
new             fast   -3.2 ps   -2.6 to -1.1   4.336 ns (-11.2 ps)   4.330 ns                  PASS
new, GRT        slow   -9.4 ps   -18.6 to -10.3 4.308 ns (-39.6 ps)   4.300 ns                  PASS
new, GRT        fast   -4.5 ps   -4.1 to -1.7   4.334 ns (-13.0 ps)   4.333 ns                  PASS
=============== ====== ========= ============== ===================== ========================= =========

The worst group roots are now ``u_test_mux_core_root_west_1_buffer`` and ``u_test_mux_core_root_channel_east_buffer``, at the end of the longest matching chains. The extrapolator's gated groups read -20.2 to -1.4 ps at slow. Every inversion count is even.

The tree stage's own figures (its log, slow, flow constraints) and the clock tree script on the database (``scripts/clock_tree.tcl`` with ``CHECK_ODB``, full mode, placement estimates):

============================================ ================ ================
figure                                       candidate        new
============================================ ================ ================
groups matched to partition pins at          2.642 ns         2.611 ns
clk_core group means, slow                   4.090 to 4.182   4.062 to 4.162
clk_sys group means, slow                    3.912 to 3.989   3.875 to 3.945
clk_core top registers, slow                 3.980 to 4.250   3.931 to 4.238
clk_core top registers, fast                 1.853 to 2.200   1.833 to 2.219
clk_sys top registers, slow                  3.932 to 4.252   3.916 to 4.124
clk_sys top registers, fast                  1.836 to 2.142   1.824 to 2.136
partition clk_core pins, slow                2.670 to 2.684   2.688 to 2.712
partition clk_sys pins, slow                 2.738 to 2.753   2.719 to 2.742
pins, clk_core minus clk_sys, slow           -0.070 to -0.041 -0.020 to +0.022
hold buffers                                 466              456
clock tree cells kept from repair            3,114            3,173
============================================ ================ ================

Insertion is the same or lower, except at fast, where the latest clk_core register comes 19 ps later. The clk_core spread grew by 8 ps over the group means and by 37 to 39 ps over the top's registers, inside the matching's tolerance of 0.04 ns a group, and clk_sys narrowed by 7 and 112 ps. The stage's setup figure on its flow constraints is unchanged (-4.390 ns at ``u_regs/address_q[5]`` SCD, against -4.387 ns).

Route stage
-----------

The route stage was started on this tree stage with the flow's settings. Global routing ended with 0 overflow (27.74% of the resources), and the stage's setup repair left -0.228 ns at ``u_extrap/curv_high[19]``. Its hold repair then started from -3.847 ns at the partitions' inputs:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -3.847 | -467.502 | u_sector0/hit_a_valid
         140 |       2 |     137 |            0 |    +0.1% |  -3.573 | -392.416 | u_sector0/hit_a_valid

That is the size of the clk_sys trunk detour that the global route in the checking session showed (north partitions' clk_sys pins at 7.17 ns), so the run was stopped before detailed routing. Its global-route database was not written, and the detour in the flow's own route was not read net by net. The trunk nets need a route that cannot leave their box, such as clock routing layers of their own (Metal4 and Metal5) or a stage on each side of the channel crossing, before this tree is routed.

Not checked
-----------

The global route of the new database sent one clk_sys trunk net, ``u_test_mux_sys_root_trunk_67_net`` at the centre of the array, round the east and north partitions (1,071 fF against 192 fF on the candidate's route, 239 guides against 35), with no overflow. The north partitions' clk_sys pins then arrive at 7.17 ns at slow, and clk_sys spreads over 4.3 ns on that route. The net's stage, place and loads are those of the candidate. A global route of the build before the last change, which differs only in the first inverter of the partitions' last pairs, kept the net in its box (41 guides), with the top's clk_sys registers at 3.938 to 4.357 ns and the pins at 2.729 to 2.758 ns at slow, against 4.012 to 4.434 ns and 2.768 to 2.844 ns on the candidate's route. Both routes needed 81 extra iterations, against 37 for the candidate. The detour is therefore the router's, in a full channel crossing, and the clock duty figures above do not depend on that net. Keeping the trunk nets in their channels is work for the route stage and was not tried.

The merge's gated registers come out 47.4 ps short on the global route at slow (4.300 ns), at the edge of the 4.3 ns. Their gates drive their trees straight, and a pair behind them would make them later than every other group, since they set the common target.

Neither detailed routing, the ECO stage, sign-off nor the rate-switch netlist run was run on the new tree stage, and reduced and shift mode were not judged. The figures are placement and global-route estimates without on-chip variation. The global routes were made in sessions of their own (the flow's antenna diodes, pin access and ``global_route`` with the flow's settings), without the route stage's repairs.
