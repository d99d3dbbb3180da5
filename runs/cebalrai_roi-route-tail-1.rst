cebalrai_roi, the last iterations of detailed routing
=====================================================

Detailed routing of the top takes about four hours at four threads, and about two of them go to its last iterations. In the clean run from d157b41 (`make -j2 release`, first session), iterations 9 to 16 took 2 h 8 min on 276, then 59, then 2 to 0 violations, mostly on one thread. The fourth routed top behaved the same way. This record finds where those violations stand and what was tried against them on the tree stage.

Where
-----

The router writes its markers every fifth iteration. Read with ``scripts/route_hotspots.py``, the tenth iteration of the clean run and of the inverter-pair branch (candidate top, this session) give:

.. code-block:: text

   clean run, 5_route_drc.rpt-10.rpt: 59 markers
     near (200, 2320) um: 25
     near (220, 2320) um: 13
     near (180, 2340) um: 9
     near (200, 2340) um: 6
   inverter-pair top, 5_route_drc.rpt-10.rpt: 99 markers
     near (200, 2320) um: 52
     near (200, 2340) um: 25
     near (220, 2320) um: 16

58 of 59 and 98 of 99 markers lie within about 25 um of the north-west corner of ``u_sector0`` (209.76, 2328.48 um), where the west strip meets the north strip. Two thirds are shorts and spacing faults on Metal2 and Metal3. The nets named most are repeater nets and the extrapolator's inputs (``u_extrap/in_track``, ``u_extrap/in_tag``). At the fifth iteration the same corner held 294 of 402 markers, and the rest lay along the north edge, at the channel's mouths and in the east strip.

The partition's abstract obstructs Metal1 to TopMetal1 from y = 3.56 um to 1126.66 um of its 1130.22 um height, so a band of 3.56 um along its north and south edges stays open to the top's router. No signal pin stands on those edges (the pins are on the west and east edges, on Metal3). Of the inverter-pair top's 99 markers, 43 lie in the band's height at its west end and 14 inside the partition's outline.

Trials
------

Both trials changed the top's floorplan (``flow/cebalrai_roi/floorplan.tcl``) on a branch and were judged on the tree stage with ``make report-cebalrai_roi REPORT_STAGE=cts REPORT_CONGESTION=1``, whose trial global route has no antenna diodes and the router's default rounds, so its overflow is higher than the flow's. The heat map is written beside the picture and read with ``scripts/route_hotspots.py``. Figures outside the partitions:

=========================== ================= ================ ======================== ==============
floorplan                   trial overflow    gcells over 100% corner window mean, max  mouths, max
=========================== ================= ================ ======================== ==============
as built (inverter pairs)  137               44               85.7%, 97.1%             100.0%, 102.8%
bands closed, Metal1 to 5   2,241             305              83.1%, 100.0%            102.9%, 105.9%
bands' last 40 um closed    518               161              84.6%, 97.1%             108.8%, 111.8%
=========================== ================= ================ ======================== ==============

Closing the whole bands takes about a tenth of the channel's horizontal tracks, and global routing overflowed along the channel. Closing only their ends still overflowed more at the channel's mouths. The corner itself does not stand out in the global route's map (85.7% against 83 to 87% at the mouths and at the north edge), so the global route does not show the fault that detailed routing finds there. Neither floorplan was routed in detail, and neither was adopted.

Not checked
-----------

The two trials' placements differ from the built one beyond the blockages (5.38 and 5.48 against 5.35 m of wire in the trial routes), so part of each difference is the placer's. Whether either change shortens detailed routing is not known, since only a detailed route shows it. The tail stays a cost of about two hours a top run.
