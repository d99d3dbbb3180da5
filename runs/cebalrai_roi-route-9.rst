cebalrai_roi route 9: the top on the slot control's lead counts
================================================================

The top was built from an empty build folder by ``make`` at ``NUM_CORES`` = 8, over the partition of run record roi_sector route 9, on the RTL of f616214. Every stage read the partition's sign-off views, whose input checks hold the derates (29fc4f1), and the tree stage started the partitions' pins earlier by the new partition's insertion (d41a94f).

Tree stage
----------

The first tree stage stopped in the repair of clock nets:

.. code-block:: text

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'u_test_mux_sys_root_trunk_87_net' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net u_test_mux_sys_root_trunk_87_net

The clk_sys group buffer of the north channel was placed at its loads' centre (1653.8, 1608.7 um), 447 um along the trunk from the centre node, so the trunk laid no stage between them. The tree builder's buffers in the channel then pushed it to (1666, 1676 um), and the fixed net ran 500 um, past the repair's limit. A trial copy with the group buffers legalized before the trunk was laid failed the same way, because the move comes later. The tree stage now splits a trunk net that is longer than 480 um after legalization with one more inverter pair halfway to its farthest load (``clock_trunk::split_long``, 259acb2). That net took one stage at (1665.1, 1426.9 um), and the stage passed. The clk_sys groups balanced to 3.933 to 3.998 ns against 3.966 ns at slow.

Route stage
-----------

Global routing had no overflow (27.7% of the tracks used, 5.31 m of wire), and the stage's repair ended with no setup violation on the flow's estimates. Detailed routing reached 0 violations after 14 iterations in 1 h 28 min. At the tenth iteration 65 of its 67 markers stood at the north-west corner of ``u_sector0``, as on earlier tops. A trial with a density cap at that corner is recorded in cebalrai_roi route tail 3 and was not adopted.

.. code-block:: text

   45785 21333 19549 1542 428 282 173 103 97 78 67 67 3 3 0

ECO and later stages
--------------------

The route stage is stamped, and ``make abstract-cebalrai_roi`` started the ECO stage at once. Its sessions of clock matching and scan-shift hold ran. Its main session read setup -0.60 ns and hold -0.01 ns at slow on the route stage's extraction, replayed their edits, resized 48 cells (169 cells new, resized or moved, the wires of 125 nets removed) and was still in its incremental global route, on one thread for over 40 minutes, when the first session's runs were stopped.

In the next session the same command ran the ECO stage again from the route stage's database. Its main session reached the same point and was again in ``global_route -end_incremental`` after 75 minutes, on one thread, in FastRoute's rounds of congestion repair (a stack trace showed ``mazeRouteMSMD`` under ``updateDirtyRoutes``); it had switched off the spacing rule of at least ten trunk nets (GRT-0273). Two probes on copies of the route stage's database:

- Incremental global routing of a routed top counts the wires in place as blockages: 1.33 million track resources against the route stage's 2.28 million, with only the rerouted nets as demand.
- The same main session, with ``-congestion_iterations 5 -allow_congestion`` on the incremental end, routed its 187 nets in 6 s with 3 edges over capacity. Detailed routing of the changed nets then went from 3,823 violations to 0 in 7 iterations (about 10 minutes at 6 threads).

The top's edit scripts now source ``flow/cebalrai_roi/eco_grt.tcl``, which adds those two options to the incremental end (13754a7); ``eco.tcl`` itself also serves the partition and is unchanged. The stage was run again: the main session reached 0 violations in the same 7 iterations, and its first round of antenna repair (156 violations, 210 diodes) stopped the following detailed route with ``DRT-0352`` (input route guides are congested), because ``repair_antennas`` routes its diodes' nets through the map that still holds the 3 edges. ``repair_antennas`` now gets ``-allow_congestion`` as well (a364341), and the stage was started once more.

That run's first pass ended at 05:17, after its rounds of antenna repair: the first round's detailed route (156 violations, 210 diodes) took 1 h 6 min, its iterations 6 and 7 alone 13 and 17 minutes with one thread busy; the second round (9 violations, 24 diodes) took about 3 minutes of detailed routing. Its second pass (``eco_repair.tcl``) read setup -0.34 ns and hold +0.05 ns at sign-off's scaled capacitance, 17 pins over their slew limit and 2 over their capacitance limit, and stopped while it laid repeaters along routed nets: ``the wires of net16869 do not join wire16869/X to wire17543/A``. The router had reached that net's driver at two access points, and only the pin's own shape joined the two parts of its wire, which in the script's 2 um squares met corner to corner. The script now counts each pin's box among the net's squares (4a85001). On a copy of the first pass's database the mended second pass laid 29 repeaters on 11 nets (up to 5.4 mm of wire each), sized 3 cells, added 3 tie cells and the ``clk_scan`` and ``scan_en`` port buffers, and left ``u_router/win_data[209]`` at -0.041 ns for the closing pass; its detailed route reached 0 violations, and its antenna check found none. On the same copy, the antenna pass (``eco_antenna.tcl``) and the closing pass's sessions were then run outside their stages, with the stage recipes' settings, at six threads. The antenna pass found no gate to enlarge and routed to 0 violations (9 minutes). The closing pass's scan-shift sessions added 2 delay cells at fast and none at slow. Its last session read setup -0.24 ns at slow on the scaled extraction (6 endpoints, worst ``u_router/win_data[209]``), sized 4 cells and swapped 3 pins' inputs, and reported the worst setup slack as 0.00 ns and hold as +0.05 ns, short of its 0.15 ns margin (RSZ-0062). These readings are from a copy outside the build and are not sign-off's.

The stage's steps now leave markers with the stage's fingerprint (9023463), so that a stopped stage restarts at its first unfinished step. Since 4a85001 changed one of the stage's inputs, the stage was started a fourth time, on that commit.

The fourth run of the stage, on 4a85001, repeated the first pass (its first detailed route and its first antenna round gave the same violation counts after each iteration as in the third run) and finished it at 07:01, after a third antenna round of 3 diodes; that pass and the second pass's extraction left their markers. The second pass was still running when the session's runs were stopped, so the stage resumes at the second pass.

Not run on this build: the top's sign-off and the project's checks that read its sign-off netlists (flat timing, clocks, utilization of the channels, four-state, scan, rate switch, clock duty, kit views, models, pins).
