cebalrai_roi route 12: the top over the route 12 partition
==========================================================

The top was built from an empty build folder by ``make abstract-cebalrai_roi`` at ``NUM_CORES`` = 8, in the folder where the route 12 partition had just been rebuilt (run record roi_sector route 12). The build began at 22453cd, whose ECO makes its repairs in one pass on the route stage's routes. The stages up to the ECO ran in one go. The antenna pass stopped, and the closing pass was changed once after the first sign-off reading, so those two stages ran again at later commits, each from its stamp.

================================= ===================== ==================================================
stage                             commit, finished      result
================================= ===================== ==================================================
synthesis to clock tree           22453cd, 10:30
global route                      22453cd, 10:38        0 overflow, 5.42 m of wire, 37,423 nets
detailed route                    22453cd, 11:48        0 violations after 13 iterations (70 min)
ECO                               22453cd, 12:35        0 router violations, 2 gates over an antenna ratio
antenna pass                      22453cd, stopped      no larger size of ``sg13g2_dlygate4sd3_1``
antenna pass                      dc2f38b, 15:19        0 router and 0 antenna violations
closing pass, finish, abstract    2bb1f04, 15:30        sign-off setup -0.533 ns
closing pass, finish, abstract    043355b, 16:04        sign-off passes with ``--record``
================================= ===================== ==================================================

ECO
---

The ECO replayed the clock and scan-shift edits of its single-corner sessions and read setup -0.66 ns with sign-off's scaled capacitance. Sizing and pin swaps (84 cells resized, 18 swaps) left 132 endpoints short of the 0.15 ns margin with RSZ-0062. Seven registers took one stage of useful skew, among them ``u_router/win_data[205]`` at +0.010 ns. Thirteen nets that detailed routing had taken round the partitions got 40 repeaters, three tie nets got ties of their own, and ``clk_scan`` and ``scan_en`` got port buffers. The repair found no hold violation. Its detailed route and three rounds of diodes (189, 16 and 4) ended with 0 router violations, and the checker still marked two gates:

.. code-block:: text

   Pin: hold18695/A (sg13g2_dlygate4sd3_1)                          Cumulative area ratio: 291.55, required 200
   Pin: u_hit_relay/entry_a_data\[70\]$_DFF_P_/D (sg13g2_sdfrbpq_1)  Cumulative area ratio: 231.05, required 200

The antenna pass gives such a gate a larger size of its kind, but neither kind has one, so the pass stopped. Since dc2f38b such a gate is driven by a buffer with gate area enough for its ratio (``sg13g2_buf_1`` and ``sg13g2_buf_4`` here). The pass then ended with 0 violations after two rounds of diodes (3 and 1).

Closing pass and sign-off
-------------------------

At 2bb1f04 the closing pass added three delay cells for shift-mode hold at fast and resized 40 cells. ``signoff run --only slack`` then read two misses in full mode at slow:

.. code-block:: text

   FAIL  slack  setup/full/slow_1p08V_125C: -0.5325 ns, u_extrap/window_valid$_DFFE_PN0P_/Q to u_router/win_data[205]$_DFF_P_/D; 2 of 11608 endpoints miss
                second: u_router/win_first[0]$_DFF_P_/Q to u_sector3/win_first, -0.1255 ns

This is the path of the customer's clean build of 75c8a49 (-0.190 ns). The router's logic stands in the west channel, and both paths end at ``u_sector3`` in the south-east. Their buffer chains, spaced by the repair at placement and global route on the straight line across the partitions and then legalized off them, ran through the middle channel and the south-east corner: 11.1 mm of wire for a 3.8 mm way round the blocks on the first path, and 10.4 mm for 3.6 mm on the second, with 0.7 to 1.3 ns on single stages. Since 043355b the closing pass spreads such chains evenly along the shortest way round the blocks (``flow/cebalrai_roi/eco_chains.tcl``). It moved 102 buffers of 8 chains, and its detailed route and antenna rounds ended with 0 violations.

``signoff run signoff/cebalrai_roi.toml --record -j 14`` on that build gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  crossings    19 of 19 items passed
   PASS  drc          3 of 3 items passed, 4045 s
   SIGNOFF PASS cebalrai_roi: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: synth_cells=25826 cell_area_um2=7.2019e+05 wire_length_um=4.6067e+06 power_mw=126.04
            setup_slack_ns=0 hold_slack_ns=0.053285 timed_endpoints=35823 exceptions=67 excepted_endpoints=1220

The setup figure of 0 is the lockup latch ``scan_lockup_1_0``, which borrows. The least slack of a flip-flop is +0.109 ns at ``u_merge/dbl_ready[0]``, and ``u_router/win_data[205]`` no longer appears among the worst paths. The chain-end entry of the crossings took ``u_hit_relay.entry_b_data[70]`` to ``scan_out[9]``, the register on which the customer's build also ended chain 9.

================================ ============================= ==============================
figure                           release 1.0 (route 8)         route 12
================================ ============================= ==============================
setup, full, slow                +0.113 ns                     0 (latch), +0.109 ns (flop)
hold, worst                      +0.056 ns                     +0.053 ns
cell area                        713,870 um2                   720,190 um2
synthesized cells                25,853                        25,826
wire length                      4.523 m                       4.607 m
power                            120.77 mW                     126.04 mW
excepted endpoints               1,224                         1,220
================================ ============================= ==============================

Project checks
--------------

Run by their make targets with ``SIGNOFF_OUT`` on that record run's folders:

================================ ==========================================================================
check                            result
================================ ==========================================================================
``check-flat-timing``            passes: setup 0 (latch) at slow, hold +0.178 ns at slow and +0.022 ns at fast
``check-clocks``                 **fails**: ``clk_core`` skew 0.690 ns across the levels at slow, against 0.6
``check-utilization``            passes: 54.9%, channels 60.00 and 59.64 um
``check-fourstate``              passes on the RTL and the netlists
``check-scan``                   passes: 27,615 scan flops in 10 chains shift intact
``check-rateswitch``             **fails**: slow 4.268 ns at the top's registers, 4.228 to 4.258 ns in the
                                 partitions; fast 4.298 ns and 4.278 to 4.298 ns; the RTL run passes (4.347 ns)
``check-clock-duty``             **fails** at slow: 4.298 ns at ``u_test_mux_core_root_west_1_buffer/X``
                                 (-49.2 ps against 47 ps); fast passes (-11.4 ps)
``check-kit-views``              **fails** on the kit's revision 0.1.4 views: flat setup -0.486 ns (full, slow),
                                 hold -0.119 ns (slow) and -0.186 ns (fast); clock duty -48.5 ps; rate switch 4.267 ns
================================ ==========================================================================

The hand-off views of both levels (``make handoff-views-cebalrai_roi``), ``make check-models`` (18 models within 0.030 ns; the wrong-mode case and the model without derates fail, as they must) and ``make check-pins`` (the swapped pair fails, as it must) pass on the same folders. ``make handoff`` itself was not used, because it depends on the flow's stage targets, and a run of it from a second checkout with another thread count began to rebuild the partition's stages in the shared build folder before it was stopped (the partition's routed and final results were left as they were).

The skew miss comes from one register. The tree stage put a buffer (``wire18388``) on the 540 um leaf wire from ``clkbuf_5_5__f_u_test_mux_core_root_north_3`` to ``u_readout/ram_write_data[23]``, whose clock then arrives at 4.223 ns, 0.12 ns after any other top register's, while the earliest partition register takes it at 3.532 ns. A closing pass that took that buffer out (799f8e6) stopped twice with signal 11 in the antenna repair (``RepairAntennas::setDiodeLoc``), and it was reverted (655f4a5).

Release sign-off
----------------

``signoff run signoff/cebalrai_roi.toml --release -j 14`` at 9906913 (the record of the run above committed, flow files those of 043355b, the partition's release run at 4608ffc beside it):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1489 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cebalrai_roi: 31 passed; not applicable: frozen, rebuilt, faults

The closing pass at 655f4a5 reran on the same inputs as 043355b's and the finish stage was then up to date, so the release run read the layout that the record run read.
