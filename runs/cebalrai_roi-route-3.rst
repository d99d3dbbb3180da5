cebalrai_roi, third routed top: buffered clock trunks
=====================================================

The top was built again from synthesis (``NUM_CORES`` = 4) on the seventh partition build, whose clock pins stand at the middle of its inner edge. The changes are those of the plan's section Clock distribution and of the design review's cases C1 to C4, together with the reset handshakes of the track and readout buffers (run record cebalrai_roi bench 1). The top's synthesis, placement, tree and route stages read the partition's views of its first ECO. The partition's second ECO changed its timing views after that, and the top's ECO and finish stages were run with ``make -o`` on the earlier stages, so a plain ``make`` now rebuilds the top from synthesis.

Cause
-----

On the second routed top every group of the ``clk_core`` and ``clk_sys`` trees hung on one unbuffered root net per root, driven by a nand stage, that ran through the strips and channels to the far partitions' outer-edge pins. The root net alone took up to 3 ns at the slow corner, the groups were then matched with up to eight ``sg13g2_dlygate4sd*`` cells each, and ``make check-clocks`` read ``clk_core`` insertion 5.358 ns and skew 3.273 ns. The ``clk_pll`` test mux's nand drove a net of more than 2 mm after a scan lockup latch had pulled a clock mux inverter across the die, and its output rose in 0.44 ns and fell in 0.67 ns, 0.2 ns of the ``clk_core`` phase. Timing repair had cloned a group buffer. At placement, design repair put buffers on Steiner points over the partitions, and legalization moved them up to 2.7 mm from their loads: 1,180 nets were longer than 800 um, and the route stage left 215 slew and 78 capacitance misses.

Fix
---

- Each test mux output drives only the next nand stage and one ``sg13g2_buf_16``. The clock mux's own cells are placed back beside it.
- ``clk_core`` and ``clk_sys`` each run in a trunk of ``sg13g2_buf_16`` stages at most 450 um apart, side by side, from the west edge to the centre of the partition array and as an H to taps level with the partitions' pins. The strips hang on the trunk by branches, the north strip from the west strip. The replica's last pair copies the core test mux.
- Groups are matched with ``sg13g2_buf_2`` stages, in three rounds of one timing update each (the tree stage now takes 2 minutes instead of 22). The partitions' pins of both clocks share one target, and each top group is matched to the partitions' registers of its own clock.
- Lockup latches hang on the leaf net of the launching flip-flop and stand beside it. Every tree cell is kept from timing repair.
- Design repair runs again after legalizing, with the scan nets' case analysis lifted, until it adds nothing: nets longer than 800 um fell from 1,180 to 99 on the placed top.
- The ECO stage matches the groups at the slow corner alone (with both corners loaded the generated ``clk_core`` had taken the slow latency at the fast corner as well) and repairs setup to a margin of 0.5 ns.

The first global route of this build overflowed by one track in 25 places at the mouth of the central channel, where the layer-B hit streams turn south, with the north strip's clock branch running through it. The branch was moved to the west strip and the router keeps 90% of Metal2 and Metal3; the second global route had no overflow.

========================== ===================================================================================
stage                      result
========================== ===================================================================================
placement                  four rounds of design repair after legalizing (1,664, 607, 291 and 66 cells); 99 nets over 800 um
tree stage (2 min)         trunks of 51 (``clk_core``) and 38 (``clk_sys``) buffers; partition pins on one target of 2.481 ns at slow; each partition's two pins within 0.07 ns; 820 hold buffers
global route (10 min)      no overflow, 28.52% of the routing resources used; setup -0.374 ns before extraction
detailed route (89 min)    no violation after 21 iterations; antenna repair until none was left
ECO                        87 matching stages out and 72 in (partition groups 0.7 ns early on extracted parasitics, now within 0.03 ns); 67 delay cells for shift-mode hold at fast; setup repaired to +0.352 ns in the session
========================== ===================================================================================

Results
-------

``signoff run signoff/cebalrai_roi.toml -j 8`` and the project's checks, on this build, against the second routed top:

============================================ ======================= =========================
item                                         second routed top       this build
============================================ ======================= =========================
setup, full, slow (sign-off)                 -0.342 ns, 21 endpoints -0.186 ns, 6 endpoints
slew and capacitance misses, slow            215 and 78              40 and 13
``clk_core`` insertion, slow                 5.358 ns                5.024 ns
``clk_core`` skew over both levels, slow     3.273 ns                0.954 ns
``clk_sys`` insertion, slow                  5.795 ns                4.696 ns
``clk_sys`` skew over both levels, slow      4.770 ns                0.874 ns
flat hold, reduced, slow                     -0.489 ns               -0.313 ns
flat hold, shift, slow                       -1.666 ns               -0.251 ns
shortest ``clk_core`` phase, slow netlist    3.938 ns                4.158 ns (root 4.318 ns)
shortest ``clk_core`` phase, fast netlist    4.168 ns                4.248 ns (root 4.347 ns)
scan shift, ten chains                       6 bits wrong            intact
LVS (kit deck)                               pass                    pass
============================================ ======================= =========================

The worst setup path is again the track buffer's read side (``u_trk_in/u_fifo/read_gray[4]`` to ``u_extrap/in_cot[0]``). The earliest ``clk_core`` registers are merge entries behind clock gates (4.07 ns), the latest the partitions' (5.02 ns). The slew misses lie on diodes beside the partitions' inputs and on the ECO's hold cells, and the capacitance misses on the router's window registers (``u_router/win_data[208]`` 619 fF against 300 fF).

Faults of this build
--------------------

- The ECO stage's clock matching kept its new stages from repair before the supplies were connected, and ``global_connect`` skips kept cells, so sign-off's grid check found 144 supply pins on no net. The script now connects the supplies first.
- Nine clock nets below the merge's clock gates came out of the ECO's routing without complete parasitics (sign-off's parasitics check).
- The crossings entries still named the reset synchronizers that the handshakes replaced, and one handshake stage that is no source. Both entries were corrected after the run.
- The scan check traced clocks to a test mux output only, and did not know the replica's copy of the core test mux.

What was not run
----------------

Sign-off ended FAIL with 16 checks passed. The kit's DRC decks finished on the top for the first time: they find NBL.c, NBL.d and NW.b1 (10 in all) at x = 2406.05 um, where the two readout SRAMs stand 0.37 um apart, and nothing else. The power and IR checks stopped because sign-off's parasitics name the ECO's unconnected matching stages. Crossings and clocks failed on the crossings entries and a stale pending row, both corrected after the run (crossings passes in a run of its own). The ECO that would mend the faults above was not run, and the top was not rebuilt on the partition's final views.
