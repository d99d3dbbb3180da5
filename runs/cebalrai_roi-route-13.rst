cebalrai_roi route 13: the tree stage's far sinks and duty trim (not finished)
==============================================================================

Route 13 is the top built again on the current RTL over the route 12 partition, with the tree stage of 20fb53b. The build ran by ``make abstract-cebalrai_roi`` at ``NUM_CORES`` = 8 on a new machine whose build folder began empty. The partition was built first in the same folder by ``make abstract-roi_sector`` (about 70 minutes). Its ``signoff run signoff/roi_sector.toml --release -j 6`` at 93d3f0f gave SIGNOFF PASS (30 checks) with the figures of its run record (setup +0.056355 ns, hold +0.042204 ns, 596,990 um2, 20.799 mW), so the partition build repeats exactly.

The top's synthesis, floorplan and placement come before the tree stage and are those of route 12. The route 13 layout had not finished when this record was written: its detailed route ended with 0 violations, and its ECO was running. Route 12 (run record cebalrai_roi route 12) stays the layout of record.

================================= ===================== ==================================================
stage                             commit, finished      result
================================= ===================== ==================================================
synthesis to placement            93d3f0f, 23:50        the same flow files as route 12
tree stage                        20fb53b, 00:55        36 sinks moved to nearer leaves; 7 pairs led by
                                                        ``sg13g2_inv_1``
global route                      20fb53b, 01:07        0 overflow, 5.50 m of wire, 37,433 nets
detailed route                    20fb53b, 02:51        0 violations after 15 iterations (104 min)
ECO                               20fb53b, running      clock matching: 165 pairs added and 20 taken out
================================= ===================== ==================================================

Cause on route 12
-----------------

On the route 12 placement the tree stage was run again in a folder of its own with the flow files of 043355b, and its database was read with a probe that lists each clock sink's distance from the cell that drives it. Of 5,500 sinks on clock nets, 4,226 lie within 50 um of their driver and 47 lie more than 200 um away. The tree builder left ``u_readout/ram_write_data[61]`` 458.6 um and ``[60]``, ``[22]`` and ``[56]`` about 400 um from their leaf buffers ``clkbuf_5_12__f_`` and ``clkbuf_5_13__f_u_test_mux_core_root_north_3``. The wire repair put ``wire18388`` halfway along the leaf wire to ``ram_write_data[23]``. With the tree stage's estimates (``scripts/clock_tree.tcl`` with ``CHECK_ODB``, slow), that register took its clock at 4.103 ns and its neighbours at about 3.91 ns. The far ones on leaves without a repair buffer came 0.05 to 0.07 ns after them.

Fix
---

``flow/cebalrai_roi/clock_leaves.tcl`` runs right after the tree builder. A sink more than 150 um from its driver moves to the nearest leaf buffer of its own tree that has room under the Liberty fanout limit of 8. Where its own tree has none within 150 um, it may take a leaf of another ungated region tree of the same clock, since those trees are matched to one target. A repair buffer that this leaves without loads is removed. After the wire repair the stage lists every sink that still takes its clock through a repair buffer.

The same probe read the phase at every cell along the path to ``u_test_mux_core_root_west_1_buffer``. The core root and the trunk cost 10.9 ps of the high phase at slow. The 27 ``sg13g2_inv_2`` pairs of the group's matching chain then cost 26 ps, about 1 ps a pair and 3 ps where the second inverter drives the wire to the next row of stages. ``clock_regions::trim_duty`` runs once the constraints are read again on the built tree. A group whose ``clk_core`` change from the root is beyond 20 ps has pairs next to its buffer led by ``sg13g2_inv_1``, one pair for each 7 ps. Pairs next to the buffer are used because the ECO's matching adds and takes out pairs at the far end of the chain. A trial on the route 12 tree stage's database gave 6.5 ps a pair at slow (``west_1``: -33.4 ps with two pairs, -20.4 ps after them).

Tree stage
----------

.. code-block:: text

   clock: 36 sinks moved to nearer leaves, 50 beyond 150.0 um left where they were
   clock: u_hit_relay/sector_b_data\[77\]$_DFF_P_/CLK takes its clock through repair buffer wire18391, 439.8 um away
   clock: u_hit_relay/sector_b_data\[74\]$_DFF_P_/CLK takes its clock through repair buffer wire18391, 138.1 um away
   clock: 2 sinks behind repair buffers of long clock wires
   clock: u_test_mux_core_root_west_2_buffer/X high phase -27.7 ps at slow, 2 of 2 pairs led by sg13g2_inv_1
   clock: u_test_mux_core_root_west_1_buffer/X high phase -32.2 ps at slow, 2 of 2 pairs led by sg13g2_inv_1
   clock: u_test_mux_core_root_west_0_buffer/X high phase -30.7 ps at slow, 2 of 2 pairs led by sg13g2_inv_1
   clock: u_test_mux_core_root_north_1_buffer/X high phase -20.8 ps at slow, 1 of 1 pairs led by sg13g2_inv_1

The 50 sinks left where they were lie in the small ``clk_sys`` trees of the channels and side strips (9 to 18 sinks each), whose leaves are all full, and in the extrapolator's gated trees. Their clocks come with their trees' other sinks. The two ``u_hit_relay`` registers behind ``wire18391`` are not: with the tree stage's estimates ``sector_b_data[77]`` reads 4.113 ns and ``[74]`` 4.098 ns, where the other ``clk_sys`` registers of the top end at 3.962 ns. No ``clk_sys`` leaf of any region lies within 150 um of them. That is inside the ``clk_sys`` skew limit of 0.8 ns, but it is the same kind of late sink, and it stays open. A leaf buffer of its own was tried, in a scratch folder and on a scratch checkout, for each sink more than 250 um from its driver that no leaf reaches within 150 um. The buffer stood beside the sink, on the input of the tree buffer above the sink's leaf wire. On the route 12 tree stage's finished database, without the later repair and matching, it made ``sector_b_data[74]`` later (4.050 ns against 4.003 ns) and ``[77]`` 0.017 ns earlier. A whole tree stage with it, at 6 threads, gave 20 sinks buffers of their own and left no sink on a repair buffer's wire. The two registers read 4.061 and 4.033 ns, against 3.957 ns for the other ``clk_sys`` registers. The wire repair had then put ``wire18392`` on the 343 um branch of ``clkbuf_1_1_1_u_test_mux_sys_root_channel_south`` that feeds their new buffers, 434 and 134 um from it. Their registers lie about 800 um from the rest of the ``channel_south`` tree, so the lateness moved up one stage instead of going, and the change was not taken.

On the tree stage's database, with estimates:

.. code-block:: text

   make check-clock-duty (CHECK_ODB, slow):
   PASS slow: clk_core partition pins -16.7 to -12.9 ps (window -26 to -7), least group root phase 4.319 ns at
        u_merge/g_link[2].g_entry[3].u_gate_low/u_cell/GCLK (-28.4 ps), odd inversions at 0 of 5503 sinks
     u_test_mux_core_root_west_1_buffer/X                       -22.4 ps   4.325 ns   (route 12's tree stage: -36.0 ps)

   scripts/clock_tree.tcl (CHECK_ODB, full, slow), the top's registers:
     clk_core cebalrai_roi   3020 sinks  3.854 to  4.316 ns
     clk_sys  cebalrai_roi   2158 sinks  3.857 to  4.113 ns

``u_readout/ram_write_data[23]`` now hangs on ``clkbuf_5_27__f_u_test_mux_core_root_north_3``, 9 um away, and the readout's write-data registers end at 4.004 ns. The latest ``clk_core`` registers at this stage are the gated merge groups, which the ECO matches on the routed database. On a flow database the partitions stand as their timing views, so the skew across the levels is read on the sign-off netlists only.

Global and detailed route
-------------------------

The global route ended with 0 overflow and 5.50 m of wire (route 12: 5.42 m). Its setup repair went from -2.569 ns to 0 at the lockup latch ``scan_lockup_1_0`` (49 cells resized, 9 buffers), and hold repair added 77 buffers. Detailed routing stood at 34 violations in its 12th and 13th iterations, 28 of them at the north-west corner of ``u_sector0`` (about 209, 2323 um), and its first stubborn-tiles iteration ended with 0.

What was not done
-----------------

Commit 16b739f corrected two comments of the tree stage's files, which makes the next ``make`` build the top again from its tree stage; the layout should come out the same. The ECO, the antenna and closing passes, finish and abstract had not run to their end when this record was written, so no sign-off run and no project check has read route 13. ``make check-clocks``, ``check-clock-duty`` and ``check-kit-views`` on its sign-off netlists are the tests of this change. The kit's-views figures were not aimed at by any change here.
