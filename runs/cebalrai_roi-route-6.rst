cebalrai_roi route 6: the route stage of the clean run of branch next
=====================================================================

What was run
------------

The clean run of branch ``next`` at 1cd6567 (inverter-pair clock tree, the partition built with 0.3 ns of hold uncertainty between ``clk_sys`` and ``clk_core_reduced``, the trunk rule with double spacing on Metal3 to Metal5 only, and the route stage's antenna repair left to the ECO). Its build folder was begun empty at 5766c8a; the partition and the top's stages up to the tree stage came from that run and were reported up to date. The command was ``NUM_CORES=4 make finish-cebalrai_roi abstract-cebalrai_roi``, of which this record covers the route stage. The ECO began after it and was stopped when the session closed, before its stamp was written, so it runs again from the routed database.

Global route and its repairs (15 min)
-------------------------------------

The trunk rule went onto 117 trunk nets, and global routing ended with 0 overflow. ``repair_design`` inserted 132 buffers on 111 nets (111 slew and 29 capacitance faults). Setup repair ran from -2.213 ns to -0.360 ns and stopped there, at ``u_router/win_data[211]`` ("Unable to repair all setup violations"; the same branch's first route, with the first trunk rule, ended its setup repair at +0.003 ns). Hold repair inserted 72 buffers at 74 endpoints and ended with its 0.080 ns margin met.

On the global route's parasitics, the two worst setup paths read as follows (slow corner, full mode):

- ``u_extrap/window_valid`` to ``u_router/win_data[211]``, -0.19 ns: the path leaves the router through repeaters on nets of 0.475 pF and 0.478 pF, and the stages after them take 1.268 ns and 1.533 ns of wire delay. These are long top nets that the route takes round the partitions.
- ``u_extrap/in_curv[0]`` to ``u_extrap/curv_high[19]``, -0.003 ns: ``u_extrap/_10174_`` (``sg13g2_xnor2_1``) drives 82 fF with a 1.072 ns slew to a buffer outside the extrapolator.

Detailed route (5 h 23 min)
---------------------------

Violations after each iteration:

.. code-block:: text

   45849 21051 19688 1858 608 344 201 114 109 99 62 61 61 6 5 5 0

The router reached 0 violations at its sixteenth iteration. Iterations 0 to 2 took 36 to 38 min each. Iterations 9 to 12 took about 30 min each: that is the tail at the north-west corner of ``u_sector0`` (run records cebalrai_roi route tail 1 and 2). At the tenth iteration, 45 of the 62 markers lay within 25 um of that corner, by ``scripts/route_hotspots.py``. At the fifteenth, the 5 left were on Metal2 in the east strip near (3220, 1360) um and (3220, 1040) um, on nets of the merge's doublet links. Wire length was 4.527 m with 316,572 vias. The check after routing counts 166 nets with antenna violations; this stage now leaves them to the ECO's rounds. The whole route stage took 5 h 45 min at four threads.

The ECO's first reading of the routed database, on its extraction, was setup -0.36 ns and hold -0.04 ns. Its first setup repair went from -0.420 ns (at ``u_merge/dbl_ready[0]``, 48 endpoints) to +0.101 ns by its twentieth step. That ECO was stopped before it ended, so none of its figures stands.

Not run
-------

The ECO to its end, the antenna stage, the finish, the top's sign-off, and the project's checks (flat timing, clocks, clock duty, rate switch and the rest) have not been run on this route.
