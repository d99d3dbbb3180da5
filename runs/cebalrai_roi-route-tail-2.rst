cebalrai_roi, the last iterations of detailed routing, second record
===================================================================

The first record (cebalrai_roi route tail 1) found the router's last iterations held at the north-west corner of ``u_sector0``, where the partition's abstract leaves a 3.56 um band open along its north edge. This record compares three detailed routes of the top that ran side by side in one session. None of them reached the end of its route stage before the session closed.

What was run
------------

All three are ``make`` route stages at four threads:

- **clean**: the clean release run from d157b41 (older clock tree, no trunk rule), resumed.
- **trunk rule**: branch ``next`` from the inverter-pair tree stage, with the trunk rule of double spacing on Metal2 to Metal5 (run record cebalrai_roi grt trunk 1).
- **band ends**: the same as the trunk rule, plus the partitions' open edge bands closed for their first and last 10 um on Metal1 to Metal5 before global routing. This trial was on branch ``tail-trial``; its global route had 0 overflow and 5.41 m of wire, against 5.36 m.

The markers of the router's fifth and tenth iterations were read with ``scripts/route_hotspots.py`` and counted within 25 um of the corner (209.76, 2328.48 um). The first record counted the clean run's fifth iteration with another grouping, so its corner figure there differs.

Violations after each iteration:

.. code-block:: text

   clean       41885 20352 18885 1261 531 402 343 276 276 276 59 59 2 2 1 1 0
   trunk rule  49520 21475 20955 2041 577 269 239 212 200 182 122 113 47 26 12 12
   band ends   49365 22145 20776 2202 737 400 299 221 185 181 117

=========== ========= ============= ================== ========== ============= ==================
run         iteration markers       within 25 um of    iteration  markers       within 25 um of
            5                       the corner, naming 10                       the corner, naming
                                    a trunk net                                 a trunk net
=========== ========= ============= ================== ========== ============= ==================
clean                 402           271, 0                        59            54, 0
trunk rule            269           78, 67                        122           66, 37
band ends             400           97, 72                        117           51, 9
=========== ========= ============= ================== ========== ============= ==================

Findings
--------

Closing the band ends did not clear the corner: 51 markers stood there at the tenth iteration, against 66 with the trunk rule alone and 54 in the clean run. The markers moved north of the partition's edge into the north strip (42 near (200, 2340) um at the fifth iteration). The corner is crowded where the west and north strips meet, whether or not the band is open, so the band ends are not adopted.

The trunk rule brought markers of its own. At the tenth iteration, 37 of 122 were shorts and spacing faults on Metal2 between trunk nets and signal nets, 22 of them in the west strip near (100, 1200) um and 13 in the east strip near (3220, 1010) um. The trunk rule now keeps Metal2's own spacing and doubles it only on Metal3 to Metal5. On a trial global route of the same tree stage, that rule still kept all 117 trunk nets in their box, with 0 overflow in 24 rounds and the partitions' clock pins within 5 ps of the first rule's figures. The route stage also leaves antenna repair to the ECO's rounds: in the clean run, the stage's own repair reran detailed routing from 6,522 violations for over an hour after the main route had reached 0.

Not checked
-----------

No detailed route has been run with the Metal2 change or without the stage's antenna rounds. Both take effect in the next route stage of branch ``next``. The three runs were stopped in their last iterations (the clean run in its antenna rounds at 17 violations, the trunk rule at 12, the band ends at 117), so none of them reached the ECO, and their routing times are not comparable end to end.
