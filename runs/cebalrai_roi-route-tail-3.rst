cebalrai_roi route tail 3: a density cap at the north-west corner of u_sector0
==============================================================================

Earlier tops spent most of their detailed routing on markers within 25 um of the north-west corner of ``u_sector0`` (209.76, 2328.48 um), where the west and north strips meet (run records cebalrai_roi route tail 1 and 2). On the placed top of this build, cell pins stand 0.131 a um2 within 60 um of that corner, against 0.02 to 0.08 at the other partition corners and strip edges, because the extrapolator's inputs gather there.

A trial copy of the build (branch ``corner-trial``, not merged) capped placement density at 30% over two 100 um boxes beside the corner, one in the north strip and one in the west strip (``create_blockage -max_density 30`` in the floorplan). It ran from the floorplan through the route stage at eight threads beside the main build, on the same RTL, before the tree stage's trunk split (259acb2), which its placement did not need.

===================================== ======================== ========================
figure                                main build (no cap)      density cap
===================================== ======================== ========================
global route, wire                    5.31 m                   5.42 m
setup after the route stage's repair  0.000 ns                 -0.373 ns
markers at iteration 5                282                      185
of them within 25 um of the corner    110                      0
markers at iteration 10               67 (65 near the corner)  47 (0 at the corner)
detailed route to 0 violations        1 h 28 min               1 h 7 min
===================================== ======================== ========================

The trial's worst setup path after the route stage's repair ends at ``u_merge/dbl_ready[2]`` (flow timing at slow).

Violations after each iteration of the trial:

.. code-block:: text

   46596 21213 20187 2191 524 185 126 82 73 73 47 44 37 36 36 36 2 2 2 2 2 2 2 2 2 0

Violations after each iteration of the main build, whose tenth iteration left 65 of 67 markers near the corner:

.. code-block:: text

   45785 21333 19549 1542 428 282 173 103 97 78 67 67 3 3 0

The cap clears the corner, and the trial's detailed route took 21 minutes less (the step's own elapsed times, both at eight threads on a shared machine). The trial's last markers stood at the west mouth of the central channel (200, 1140 um) and along the east strip, on the merge's clock nets. It also costs setup at the global route, on the long ``dbl_ready`` path that the ECO has repaired on every earlier top, and 2% of wire. The main build keeps its floorplan: at eight threads its route stage took 1 h 28 min in detailed routing, so the corner no longer costs hours, and the setup lost at the global route would have to be won back by the ECO.
