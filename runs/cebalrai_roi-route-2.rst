cebalrai_roi, second routed top: partition pins matched to the partitions' insertion
=====================================================================================

The top was built again from synthesis (``make -o abstract-roi_sector abstract-cebalrai_roi``, ``NUM_CORES`` = 4) with three changes: the readout buffer's pointer synchronizers have three stages, the top's scan chains begin and end on the ``clk_core`` and ``clk_sys`` trees, and the clock trees treat each macro and each region's clock gates as groups of their own. The partition was not rebuilt (its views are those of the sixth partition build; see the README on the RTL changes since the freeze).

Cause
-----

In the first routed top each partition's clock pins hung at the leaves of the region trees, so the partitions' registers came about 2.4 ns after the top's: ``make check-clocks`` read ``clk_core`` insertion 7.179 ns and skew 3.300 ns at the slow corner. The partitions' own mean insertion below their pins is 1.85 ns for ``clk_core`` and 1.76 ns for ``clk_sys`` at the slow corner (``make sector-latency``, from the partition's final database).

Fix
---

Each macro on a tree root (the four partitions and the two readout SRAMs) gets a buffer of its own beside its clock pins, and a partition pin's arrival counts with the partition's mean insertion. The clock gates of each region form a group with a small tree of their own. The first attempt at this build instead hung 48 late merge gates on the root net, which slowed the ``clk_core`` root by up to 1 ns and left the partitions' two pins 0.98 ns apart; it was stopped in the tree stage.

==================== ===================================================================================================
stage                result
==================== ===================================================================================================
tree stage (22 min)  every group matched to 5.852 ns at the slow corner on placement estimates; partitions' ``clk_core`` minus ``clk_sys`` pin arrival -0.16 to +0.07 ns (slow); 724 hold buffers
global route (3 min) no overflow, 26.85% of the routing resources used; repair from 11 setup and 110 hold endpoints (120 hold buffers)
detailed route       65 min, no violation; five rounds of antenna repair (261 diodes), no antenna violation left
==================== ===================================================================================================

On placement estimates the long root wires to the east side read about 2.3 ns, so the tree stage delayed the west side's groups to match. After routing, the extracted parasitics read the groups at 4.34 to 6.14 ns at the slow corner, and the ECO stage matched them again (below).

ECO stage, first attempt
------------------------

The ECO stage matched the clock groups again on the extracted parasitics at the slow and fast corners together (``eco_clock.tcl``: 62 delay cells out, 58 in, against targets of 4.338 ns at slow and 2.733 ns at fast), added 74 delay cells for shift-mode hold at the fast corner, and then ran the flow's generic repair: ``repair_design`` (87 buffers in 120 nets) and ``repair_timing`` (24 hold buffers). The incremental route reached no violation and three rounds of antenna repair (48 diodes) left none. Sign-off of that database (``signoff run signoff/cebalrai_roi.toml -j 8``, log kept as ``build/logs/top_signoff_s4_first_eco.log``; DRC, power, IR and levels were stopped unfinished when the database was replaced):

=============== ===========================================================================================
check           result
=============== ===========================================================================================
pass            lock, design, size, equiv, placement, antenna, bench, grid, corners, constrained, sdc, exceptions, rtl, coverage, macros, routing, mutants, lvs; structure, crossings and gatesim passed every item and failed only on their pending rows, now removed
parasitics      39 clock nets below the gate groups without or with partial parasitics
electrical      359 slew and 92 capacitance misses at slow, worst ``wire16294/A`` 9.835 ns; fanout 23 at a cloned clock group buffer
slack           62 of 63: setup -3.290 ns (full, slow) through an ECO long-wire buffer; hold met in every mode and corner
clocks          30 of 33: port skew passes in every mode; clock slew 157 ps at the typical corner at 19 pins
=============== ===========================================================================================

``repair_design`` put its long-wire buffers on the nets' Steiner points, among the partitions, and legalization moved them up to 1.5 mm from their loads, where single ``sg13g2_buf_1`` cells drove up to 1,253 fF. The clock matching had also taken every clock gate below a gate group's tree for a group of its own and put delay cells at their clock pins, and the changed tree nets were not routed again. The ECO was therefore run a second time from the same routed database with ``repair_timing`` alone and with gates below a tree left out of the matching; that database is the one signed off below.

The project's checks on the first attempt's netlists: ``make check-clocks`` read ``clk_core`` insertion 5.371 ns (from 7.179 ns in the first routed top) and skew 3.275 ns at slow, with the partitions' registers at 4.92 to 5.37 ns and the top's from 2.10 ns (a scan lockup latch) to 5.05 ns; ``make check-flat-timing`` read full-mode setup -3.431 ns and reduced-mode hold -0.471 ns at slow (29 endpoints, from -1.065 ns and 348); ``make check-scan`` found 6 bits wrong in chain 9; ``make check-fourstate`` passed; the rate-switch simulation passed on the RTL, and its netlist runs were stopped unfinished.

ECO stage, second attempt
-------------------------

The same routed database went through the ECO again with the committed scripts of 93357e0: the clock match (29 delay cells in, 62 out, the same targets), 49 delay cells for shift-mode hold at the fast corner and none at the slow one, and ``repair_timing`` alone. It was run in a scratch work area with the flow's own commands and its results copied into the build with the stamps that ``make`` computes, so that ``make`` found the ECO and finish stages up to date and ran only the abstract stage. Sign-off (``signoff run signoff/cebalrai_roi.toml -j 10``):

=============== ===========================================================================================
check           result
=============== ===========================================================================================
pass            lock, design, size, structure, equiv, placement, bench, antenna, grid, crossings, corners, macros, coverage, rtl, gatesim, constrained, sdc, exceptions, power
parasitics      every loaded net extracted; failed only on its pending row from the first attempt, now removed
electrical      215 slew and 78 capacitance misses at slow (worst 5.436 ns at ``ANTENNA_213/A``, 1,054 fF at ``u_router/win_data[202]``), left by the route stage; fanout 23 at the cloned clock group buffer
slack           62 of 63: setup -0.342 ns (full, slow, ``u_trk_in/u_fifo/read_gray[4]`` to ``u_extrap/in_phi[3]``), 21 endpoints; hold met in every mode and corner
clocks          30 of 33: port skew passes in every mode; clock slew 157 ps at the typical corner at 18 pins of the track buffer
=============== ===========================================================================================

Mutants, LVS, routing, IR and power passed too. DRC, levels and record had not reported when this record was written.

=========================================== ================ ================ ================
figure (slow corner unless named)           first routed top first ECO attempt second ECO attempt
=========================================== ================ ================ ================
sign-off setup, full mode                   -0.735 ns        -3.290 ns        -0.342 ns
sign-off hold, worst mode                   -0.946 ns        met              met
slew misses at slow                         124              359              215
``clk_core`` insertion across the levels    7.179 ns         5.371 ns         5.358 ns
``clk_core`` skew across the levels         3.300 ns         3.275 ns         3.273 ns
flat timing, full-mode setup                -0.873 ns        -3.431 ns        -0.532 ns
flat timing, reduced-mode hold              -1.065 ns        -0.471 ns        -0.489 ns
=========================================== ================ ================ ================

The project's checks on the second attempt's netlists: four-state simulation passes; scan shift gets 6 bits wrong in chain 9; the rate-switch simulation passes on the RTL and, with slow delays, sees no hit lost or repeated but low phases of ``clk_core`` down to 4.098 ns at the root in steady full-rate running, before any switch (duty-cycle distortion of the nand-stage muxes and the trees at the slow corner), against 4.3 ns; with fast delays the shortest phase at the root is 4.258 ns, and 4.168 ns at partition registers.
