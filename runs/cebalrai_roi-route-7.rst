cebalrai_roi route 7: the clean run of branch next, from its ECO to sign-off
============================================================================

What was run
------------

The clean run of branch ``next`` (run record cebalrai_roi route 6) was taken on from its stamped route stage in one build folder at ``NUM_CORES`` = 4:

1. ``make finish-cebalrai_roi abstract-cebalrai_roi`` at 1cd6567: every stage up to the route stage reported up to date; the ECO (2 h 32 min), the antenna pass (20 min), the finish and the abstract ran.
2. ``make -o signoff-roi_sector signoff-cebalrai_roi SIGNOFF_FLAGS=--release``: the top's sign-off failed its ``slack`` check (below) and was stopped in its DRC and LVS decks, so that the fix could run at once.
3. A closing pass (stage ``close``, commit 3c88f96 and 66dc99d) was added after the antenna pass, and ``make finish-cebalrai_roi abstract-cebalrai_roi`` ran it, the finish and the abstract; every earlier stage stayed up to date.
4. ``make -o signoff-roi_sector signoff-cebalrai_roi SIGNOFF_FLAGS="--release --record"`` was refused ("CI and releases compare figures with the record; write it in a run of your own"), and the same command with ``--release`` alone ran on that build (results below).

The partition's sign-off verdict is the one from the same build folder's ``signoff run --release`` (run record cebalrai_roi route 6).

ECO (2 h 32 min)
----------------

- Clock matching from the extracted routes (``eco_clock.tcl``, three sessions): 53 pairs of ``sg13g2_inv_2`` added and 16 taken out in 45 groups. ``clk_core`` group means spanned 0.506 ns at slow before and 0.200 ns after in the slow session's timing (0.198 and 0.125 ns at fast); ``clk_sys`` 0.520 and 0.119 ns (0.183 and 0.134 ns at fast); ``clk_ro`` 0.279 and 0.029 ns.
- Scan-shift hold (``eco_shift.tcl``): 9 delay cells at fast, none at slow.
- First pass (nominal extraction): setup -0.36 ns before, +0.207 ns after sizing (48 cells resized); no hold miss. Detailed routing reached 0 violations, and three rounds of diodes took the antenna nets from 167 to 12 to 0.
- Second pass (``eco_repair.tcl``, extraction of the first pass's routes scaled as sign-off scales it): setup -0.52 ns, 16 pins over their slew limit and 2 over their capacitance limit. Sizing reached +0.032 ns; no register could take useful skew (room for 0 stages under the latest top register's clock). Then 15 repeaters on 5 nets that routing took round the partitions (4.5 to 5.3 mm), 10 tie cells, buffers at the ``clk_scan`` and ``scan_en`` ports, and 1 hold buffer. Routing 0 violations, 0 antenna nets.
- Antenna pass: 0 gates over a ratio. Its router run read the database as a new route (886 spacing markers on Metal1 and Metal2 at its first iteration, 0 at its fifth).

First sign-off of the top
-------------------------

.. code-block:: text

   PASS  design, size, structure, equiv, placement, antenna, crossings, grid, routing,
         bench, coverage, power, parasitics, electrical, corners
   FAIL  slack        61 of 63 items passed, 1840 s
         fail setup/full/slow_1p08V_125C: -0.18019 ns (at least 0),
              u_shadow/shadow_tol_col[0]$_DFFE_PP_/Q to u_sector1/par_tol_col[0]; 2 of 11609 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.005495 ns (at least 0),
              scan_in[9] to u_extrap/sum_phi_lo[6]$_DFF_P_/SCD; 1 of 11205 endpoints miss

Cause:

- The setup path leaves ``u_shadow/shadow_tol_col[0]`` (an ``sg13g2_sdfrbpq_2`` driving 288 fF) and crosses the die through 18 buffers and repeaters, three of them the second pass's ``sg13g2_buf_4`` on 250 to 290 fF (0.59, 0.39 and 0.63 ns). The second pass read this endpoint at +0.155 ns and left it to sizing; it then put those repeaters on the path, since it applies its electrical edits after its setup repair and does not time again.
- The shift-mode hold: ``eco_shift.tcl`` reads the nominal extraction at the fast corner, where sign-off scales capacitance by 0.88, and put one delay cell in front of that pin for +0.060 ns.

Fix: the closing pass (``flow/cebalrai_roi/eco_close.tcl``, ``eco_close_shift.tcl``) extracts the antenna pass's routes once, scales that extraction per corner as sign-off does, mends the scan shift's hold one corner a session, and repairs full-mode setup by sizing and pin swaps and full-mode hold, with the second pass's margins (0.15 ns and 0.05 ns). On its scaled extraction it read the same two setup misses as sign-off (-0.18 ns at ``u_sector1/par_tol_col[0]``, -0.01 ns at ``u_sector3/win_data[55]``); the shift session put a delay cell in front of ``u_extrap/sum_phi_lo[6]`` and ``u_extrap/cot_high[21]`` (+0.069 and +0.082 ns at fast after them); sizing resized 3 cells and swapped pins on 3 and ended at +0.058 ns, short of its 0.15 ns margin.

Second sign-off of the top (``--release``, after the closing pass)
--------------------------------------------------------------------

.. code-block:: text

   SIGNOFF FAIL cebalrai_roi (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults
   FAIL  record       17 of 18 items passed
         fail excepted_endpoints: 1224, recorded as 1220 (within 0.02)
   figures: synth_cells=25853 cell_area_um2=7.1384e+05 wire_length_um=4.523e+06 power_mw=120.78
            setup_slack_ns=0.034643 hold_slack_ns=0.056008 timed_endpoints=35825 exceptions=67 excepted_endpoints=1224

Every other check passes, among them ``slack`` (63 of 63), ``electrical``, ``clocks``, ``drc`` and ``lvs`` with the kit's decks, ``ir``, ``gatesim`` and ``mutants``. The worst hold is in shift mode at fast. The figures in runs/signoff.csv are the fifth routed top's. The check ``record`` asks for a run with ``--record`` of its own after a change that moves them. Such a run and a release run after it (about 70 min each) did not fit in the session, so the top is not signed off on this build.

Project checks on the database before the closing pass
-------------------------------------------------------

Run by their make targets (the rate switch's two netlist runs side by side, as ``make check-rateswitch`` runs them one after the other) on a copy of the first sign-off's layout and parasitics folders, taken once that run had written them, with the partition's release sign-off folder beneath. The closing pass changed 5 data-path cells and added 2 delay cells and left the clock trees as they were.

=============================== ===================================================================================
check                           result
=============================== ===================================================================================
check-scan                      PASS: 10 chains shifted intact (26,695 scan flops)
check-fourstate                 PASS on the RTL and the netlists
check-utilization               PASS; channels 60.00 and 59.64 um
check-clocks                    PASS in full and reduced mode at both corners: clk_core insertion 4.250 ns and skew 0.375 ns at slow (1.992 and 0.246 ns at fast, reduced mode); clk_sys 4.116 and 0.351 ns; clk_ro insertion 2.519 ns (limit 2.7 ns; 2.712 ns at a lockup latch on the route stage's database before the ECO's matching)
check-flat-timing               FAIL: setup -0.560 ns (full, slow, ``u_sector1/tolerance_col[0]``, 30 endpoints); hold -0.175 ns at slow in every mode (top registers' scan inputs), -0.102 ns at fast in full mode (114 endpoints, ``u_hit_relay/entry_b_data[96]`` and others fed by the partitions), -0.162 ns in shift mode at fast
check-rateswitch                FAIL. RTL: passes (4.347 ns). Slow netlist: 4.347 ns at the ``clk_core`` root, 4.278 ns at the top's registers (106 pins, in the merge, router, register file and shadow registers), 4.258 to 4.278 ns in the partitions; 1,317 of the 1,337 findings printed are short low phases. Fast netlist: 4.298 ns at the top's registers, 4.298 to 4.308 ns in the partitions
=============================== ===================================================================================

Against the fifth routed top, the inverter-pair distribution takes the root from 4.268 to 4.347 ns, the top's registers from 4.148 to 4.278 ns and the partitions from 4.178 to 4.258 ns at slow, and the partitions' ``clk_sys`` to ``clk_core`` crossings no longer miss hold in flat timing. It does not reach 4.3 ns: the partitions' own trees and the top's register trees still shorten the low phase by 70 to 90 ps at slow.

Flat against hierarchical timing at ``u_sector1/par_tol_col[0]``, read on the same parasitics (full mode, slow): inside the partition the pin runs through a hold delay cell (``u_sector1/hold8666``, ``sg13g2_dlygate4sd3_1``, 0.661 ns) and an input buffer (0.116 ns) to ``tolerance_col[0]``, whose clock comes 1.321 ns after the partition's clock pin, with a 0.323 ns setup time. Read flat, the data may reach the pin 0.221 ns after the clock reaches the partition's clock pin; the partition's timing view allows 0.358 ns. The view is 0.137 ns optimistic at this pin, and why was not traced further.

Flat timing on the sign-off netlists after the closing pass (``make check-flat-timing`` on a copy of the second sign-off's folders): setup -0.345 ns (full, slow, 29 endpoints, ``u_sector1/tolerance_col[0]`` and ``u_readout/ram_write_data[60]`` the worst), hold -0.175 ns at slow in every mode (``u_router/win_data[165]`` scan input), -0.101 ns at fast in full mode (116 endpoints) and -0.085 ns in shift mode at fast. It fails.

Project checks on the second sign-off's folders, by their make targets on a copy of its layout and parasitics folders: ``check-utilization``, ``check-fourstate``, ``check-scan``, ``check-clocks`` (clk_core insertion 4.249 ns and skew 0.375 ns at slow), ``make handoff``, ``check-models`` and ``check-pins`` pass (each check's bad case fails, as it must). ``check-flat-timing`` fails (above). ``check-clock-duty`` fails at slow, by 0.5 ps: partition pins -16.4 to -12.6 ps (window -26 to -7 ps), least group root 4.300 ns at ``u_test_mux_core_root_channel_east_buffer`` (-47.5 ps against 47 ps); its fast session and both rate-switch netlist runs on these folders were still running when the session ended and give no figure.

Not reached
-----------

The first sign-off was stopped in its DRC and LVS decks; ``drc``, ``lvs``, ``ir``, ``macros``, ``mutants``, ``faults``, ``levels``, ``record`` and the rest of its checks did not report on that database.
The copies of the second sign-off's layout and parasitics that the checks read were compared byte for byte with the sign-off folder after its run and are the same.

Record and release runs on this build
-------------------------------------

In the session after, ``signoff run signoff/cebalrai_roi.toml -j 4 --record`` on this build gave SIGNOFF PASS (29 checks) and wrote its figures to runs/signoff.csv (commit 3d2197d). ``make -o signoff-roi_sector signoff-cebalrai_roi SIGNOFF_FLAGS=--release`` at 3d2197d, with the lock compared, then gave:

.. code-block:: text

   SIGNOFF PASS cebalrai_roi: 31 passed; not applicable: frozen, rebuilt, faults
   figures: cell_area_um2=7.1384e+05 power_mw=120.78 setup_slack_ns=0.034643 hold_slack_ns=0.056008 excepted_endpoints=1224

The netlist and database that this release run wrote are the same bytes as those the checks above read, and its parasitics differ only in their date line. Read again on them with the standard-cell views that sign-off reads (``make check-flat-timing``, which read the kit's own views until 7b4efe7), flat timing fails at one endpoint only: setup -0.053 ns at ``u_sector1/tolerance_col[0]`` (run record cebalrai_roi views 1). This build was not made release 1.0: route 8, on the same build folder with the partition views that close that endpoint, was (``runs/release-1.0.rst``).
