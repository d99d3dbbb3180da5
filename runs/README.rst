Runs
====

============================== ============== ========== ========== ========== ========== ========= ==============
run                            stage reached  WNS (ns)   TNS (ns)   hold (ns)  overflow   DRC       cell area
============================== ============== ========== ========== ========== ========== ========= ==============
roi_sector place 1             placement      +0.671     0          -0.486     n/a        n/a       519,512 um2
roi_sector route 1             GDS            +0.165     0          -0.032     0          0         574,454 um2
roi_sector route 2             GDS            +0.123     0          +0.006     0          0         586,980 um2
roi_sector route 3             GDS            +0.108     0          +0.049     0          0         576,932 um2
roi_sector route 4             GDS            +0.220     0          +0.050     0          0         not recorded
cebalrai_roi place 1           placement      -0.527     -0.676     -0.713     n/a        n/a       557,309 um2
cebalrai_roi place 2           placement      -0.756     -1.437     -0.640     n/a        n/a       558,260 um2
roi_sector route 6             GDS            +0.190     0          +0.061     0          0         579,730 um2
cebalrai_roi route 1           GDS, no ECO    -0.735     -3.31      -0.946     0          0         630,673 um2
cebalrai_roi route 2           GDS            -0.342     -3.01      met        0          0         630,415 um2
cebalrai_roi bench 1           RTL bench      n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 7             GDS            +0.259     0          +0.021     0          0         not recorded
cebalrai_roi route 3           GDS            -0.186     -0.455     met        0          0         not recorded
cebalrai_roi route 4           GDS            -0.066     -0.210     met        0          0         not recorded
cebalrai_roi route 5           GDS            +0.038     0          +0.052     0          0         711,571 um2
cebalrai_roi cts 3             tree stage     n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 8             GDS            +0.188     0          +0.020     0          0         577,901 um2
cebalrai_roi route tail 1      tree stage     n/a        n/a        n/a        see record n/a       n/a
cebalrai_roi ECO clock 1       ECO clock only n/a        n/a        n/a        n/a        n/a       n/a
cebalrai_roi cts 4             global route   -0.228     n/a        -3.847     0          n/a       n/a
cebalrai_roi grt trunk 1       global route   +0.003     n/a        -0.166     0          n/a       n/a
cebalrai_roi route tail 2      detailed route n/a        n/a        n/a        0          in record n/a
cebalrai_roi route 6           detailed route -0.360     n/a        -0.040     0          0         n/a
cebalrai_roi route 7           GDS            +0.035     0          +0.056     0          0         713,836 um2
cebalrai_roi views 1           timing probes  n/a        n/a        n/a        n/a        n/a       n/a
cebalrai_roi route 8           GDS            +0.113     0          +0.056     0          0         713,867 um2
cebalrai_roi bench 2           RTL bench      n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 9             GDS            +0.240     0          +0.034     0          0         602,635 um2
cebalrai_roi route tail 3      detailed route n/a        n/a        n/a        0          in record n/a
cebalrai_roi route 9           detailed route n/a        n/a        n/a        0          0         709,048 um2
cebalrai_roi bench 3           RTL bench      n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 10            GDS            +0.341     0          +0.024     0          0         598,061 um2
cebalrai_roi route 10          detailed route n/a        n/a        n/a        0          0         710,555 um2
cebalrai_roi bench 4           RTL bench      n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 11            GDS            +0.041     0          +0.035     0          0         593,720 um2
cebalrai_roi route 11          ECO            n/a        n/a        n/a        0          0         711,005 um2
cebalrai_roi bench 5           RTL bench      n/a        n/a        n/a        n/a        n/a       n/a
roi_sector route 12            GDS            +0.056     0          +0.042     0          0         596,990 um2
cebalrai_roi route 12          GDS            0 (latch)  0          +0.053     0          0         720,192 um2
cebalrai_roi route 13          detailed route 0 (latch)  n/a        met        0          0         n/a
============================== ============== ========== ========== ========== ========== ========= ==============

WNS and hold are at the slow corner in full mode, except the hold of a routed level, which is the worst over all modes and corners. Slacks of routed runs are sign-off's, on extracted parasitics, except route 6, whose slacks are the ECO's first reading of the routed database before it was stopped. The WNS of cebalrai_roi route 12 is its lockup latch, which borrows; its least flip-flop slack is +0.109 ns. Route 13's slacks are those of its global route's repair, with estimates, since its ECO had not finished. DRC is the router's count. The kit's DRC deck passes on the sixth partition build and later ones; on the top see each route record. Each run that decided something has its own record in this folder.
