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

The ECO stage started at 09:57. It was running when this record was written.
