cebalrai_roi route 11: the top over the route 11 partition
==========================================================

The top was built again by ``make abstract-cebalrai_roi FLOW_BUILD=/var/cache/cebalrai-dev/r33-build`` at ``NUM_CORES`` = 8 over the route 11 partition, in the same build folder as that partition, from 15:40. The stages through route are stamped there, and the ECO stage's extraction, clock and scan-shift steps have their markers. The top's RTL is unchanged since route 10; the partition's RTL, netlist and views changed (run record roi_sector route 11). Route 10's ECO stage, on the earlier partition, was stopped in the antenna round of its first pass when this build started; up to then the ECO's step that routes a net left across a partition again had taken ``net18479`` round ``u_sector0``, and that round's detailed route went from 65 to 22 violations in three iterations.

The top was placed and routed on the first route 11 partition build, whose placement was then redone for a net name (run record roi_sector route 11). That partition's abstract LEF is byte for byte the final one, and the partition's timing views were replaced by the final ones at 17:20, after the top's ECO had begun its first pass. The ECO's later passes, the finish (which merges the partition's GDS) and sign-off read the final partition.

================================= ===================== ========================================
stage                             finished              result
================================= ===================== ========================================
synthesis, floorplan              15:41
placement                         15:46
clock tree                        15:48
global route                      15:57                 0 overflow, 5.34 m of wire, 37,163 nets
detailed route                    17:12                 0 violations after 14 iterations (1 h 16 min)
ECO, first pass                   about 19:10           see below
ECO, second pass                  stopped in routing    see below
================================= ===================== ========================================

The ECO's first pass read setup -0.39 ns and hold -0.05 ns on the route database (nominal extraction), resized 38 cells and left 12 endpoints short of its margin. It changed 319 cells and removed the wires of 112 nets, and its detailed route ended with 0 violations after 12 iterations. Its antenna round found 130 violations and inserted 148 diodes, and no net was left across a partition.

The first antenna round's detailed route reached 0 violations at its sixth iteration, after about 35 minutes on the fourth and fifth, most of that on one thread. The second round found 8 antenna violations and inserted 19 diodes, its detailed route reached 0 violations, and the third found no antenna violation. The first pass ended at about 19:10.

The second pass read the new extraction at 19:13, with the capacitance scaled as sign-off scales it at each corner:

.. code-block:: text

   worst slack max 0.00
   worst slack min 0.05
   worst slack max -0.53
   worst slack min 0.05
   eco: 31 pins over their slew limit, 0 over their capacitance limit
   eco: net18576, 4022 um routed from wire18576/X to place12731/A, 3 repeaters
   eco: net16093, 4860 um routed from wire16093/X to place12740/A, 4 repeaters

As on routes 9 and 10, long nets that detailed routing takes round the partitions are repeated along their routed wires. The pass's detailed route was at its third iteration (1,198 violations) when this record was written, and the build was stopped there at the end of the session.

``make report-cebalrai_roi REPORT_STAGE=route`` on the route database (estimated parasitics, not extracted) gives the picture ``runs/cebalrai_roi_route.png`` and these figures:

.. code-block:: text

   cells                       37762
   flops                        5445
   cell area                     711005 um2
   setup slack slow           -1.098 ns, total -6.230 ns
   hold slack slow             0.259 ns, total 0.000 ns
   hold slack fast             0.040 ns, total 0.000 ns

Not run on this build: the ECO's second pass, antenna pass and closing pass, the finish, the abstract, the top's sign-off and the project's checks on its netlists.
