cebalrai_roi route 10: the top over the route 10 partition
==========================================================

The top was built again by ``make abstract-cebalrai_roi`` at ``NUM_CORES`` = 8, started at 08:37 on 28f12e0, over the partition of run record roi_sector route 10. The top's own RTL did not change, and every stage ran again because the partition's views did.

Stages to routing
-----------------

Synthesis, floorplan and placement took 6 minutes, and the tree stage 2 minutes. The tree stage split one ``clk_sys`` trunk net in the north channel (606 um to its farthest load) as on route 9, and matched the ``clk_core`` and ``clk_sys`` groups to the partition pins at 2.430 ns at slow. Global routing had no overflow (28.3% of the tracks used, 5.43 m of wire). Detailed routing reached 0 violations after 15 iterations in 55 minutes, against 14 iterations in 1 h 28 min on route 9:

.. code-block:: text

   47310 21118 19999 1636 476 361 298 217 168 140 69 18 6 4 2 0

The routed wire is 4.57 m. The stage's summary (``make report-cebalrai_roi REPORT_STAGE=route``, placement estimates) gives 710,555 um2 of cells. Its setup reading of -1.449 ns at slow comes from placement estimates on a routed design and is not a sign-off figure. The ECO stage's first session read setup -0.42 ns and hold +0.02 ns at slow on the route stage's extraction, against -0.60 ns and -0.01 ns on route 9.

ECO and later stages
--------------------

The ECO stage started at 09:57. Its main session rerouted the changed nets with the shortened incremental global route (5 rounds, overflow allowed), and its first detailed route reached 0 violations after 8 iterations at 10:20. The first antenna round (162 violations, 225 diodes) then went from 7,449 violations to one Metal3 short by its seventh iteration and kept it to the 64th, at 11:37:

.. code-block:: text

   violation type: Short
   	srcs: inst:u_sector0 net:net18479
   	bbox = (209.7600, 1912.5800) - (1629.6000, 1912.7800) on Layer Metal3

``net18479`` joins ``wire18479`` (193.4, 1916.5 um), west of ``u_sector0``, to ``place12831`` (1671.8, 2014.7 um), east of it. The partition's abstract blocks Metal1 to TopMetal1 over its whole area, so the net has to go round it. The incremental route left its guide straight across the partition, and detailed routing cannot leave its guides that far. The second antenna round had started when the run was stopped.

The top's ECO sessions now look, after each incremental global route and each antenna repair, for nets with a guide more than 30 um inside a partition, route them again in an incremental session of their own with 30 rounds, and stop if one is still across (095c0d9). On the route stage's database, ``net18479`` with its wire removed went round the partition in 6 s, and the route stage's guides have no net across a partition. The ECO stage was started again on 095c0d9 at 11:42 and resumed at its main session, since the extraction, clock-matching and scan-shift steps had their markers. The main session reached the same first detailed route (0 violations after 8 iterations) and the same first antenna repair (162 violations, 225 diodes). No net was across a partition after the incremental global route, but ``net18479`` was after the antenna repair, which reroutes the nets that take diodes. Its own incremental session of 30 rounds left it across again, and the session stopped at 12:15 as the check requires:

.. code-block:: text

   [INFO GRT-0015] Inserted 225 diodes.
   eco: 1 nets routed across a partition, routed again: net18479
   Error: eco.tcl, 45 eco: nets still routed across a partition: net18479

On the route stage's database, with its wire removed and no other change, the same net went round the partition in 6 s, and the route stage's own guides took it round. A first reading was that the incremental router, which counts the wires already in place as blockages, finds the channels round ``u_sector0`` full and takes the overflow across the partition. The probe below does not bear that out.

A copy of the ECO's main session outside the build, with the same inputs and the partition's views linked in, reproduced the stop and wrote the database after the first antenna repair. In fresh sessions on that database, ``net18479`` was routed again by an incremental global route after its pin was reconnected (and, in one try, its load moved and put back) with 50 rounds, with and without the overflow allowed. Each time its Metal3 guide stayed straight across the partition (201.6 to 1670.4 um at y 1908 to 1915 um), and without the overflow allowed the router reported none. With the net's guides removed first, the same step left it with no guides at all, so the net had not been routed again. A pin disconnected before ``-start_incremental`` and connected inside the session does mark the net: the net then took 77 guides round the partition in under a second, with and without the overflow allowed, and no net was left across. The ECO's step now does so, and removes the stale guides first (ff5d9a3). Run on the database after the first antenna repair, it leaves no net across a partition.

The ECO stage was started again on ff5d9a3 at 12:57. Since its stamped inputs changed, it began again at its extraction. Its main session reached the same first antenna repair at 13:34, routed ``net18479`` again round the partition, found no net left across and began the round's detailed route, which was running when this record was written:

.. code-block:: text

   [INFO GRT-0015] Inserted 225 diodes.
   eco: 1 nets routed across a partition, routed again: net18479
   [INFO DRT-0194] Start detail routing. The antenna pass, closing pass, finish, abstract and the top's sign-off have not run on this build.
