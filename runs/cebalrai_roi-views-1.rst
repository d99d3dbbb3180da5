cebalrai_roi views 1: flat against hierarchical timing, traced to the cell views and the partition's timing view
================================================================================================================

What was run
------------

Probe sessions of OpenSTA (not committed) on the clean run's top (run record cebalrai_roi route 7): the copies of its second sign-off's layout and parasitics folders, with the partition's release sign-off folder beneath, and the partition's routed database and timing views from the same build. Then ``make check-flat-timing`` with each set of standard-cell views on the same copies, and a rebuild of the partition's views and the top's closing pass on a copy of that build folder (below).

Two sets of standard-cell views
-------------------------------

The kit's standard-cell Liberty files stand in two places on this machine: the flow's platform folder (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), which the flow and sign-off read, and the kit's own folder (``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4), which the project's checks read until this run. Their delay and transition tables agree within 0.3% (16,856 table values compared at slow and at fast). Revision 0.1.4 gives each input pin a capacitance range (``sg13g2_inv_8`` pin A: 17.96 to 24.27 fF, against 21.56 fF flat in 0.1.3), and the timer takes the upper end on late paths and the lower end on early ones. On the clock trunk's first net that is 26 fF for the launch path and 20 fF for the capture path.

Hierarchical timing of the top (the partitions as the flow's timing views, as sign-off times them), full mode:

=============================== ================== ==================
cell views                      setup, slow (ns)   hold, fast (ns)
=============================== ================== ==================
kit's own (0.1.4)               -0.34              -0.10
flow's and sign-off's (0.1.3)   +0.03              +0.06
sign-off (route 7, second run)  +0.035             +0.056 (shift)
=============================== ================== ==================

``make check-flat-timing`` on the same copies:

=============================== ========================================== ==========================================
mode, corner                    kit's own views (0.1.4)                    flow's and sign-off's views (0.1.3)
=============================== ========================================== ==========================================
full, slow                      setup -0.345 (29), hold -0.175 (10)        setup -0.053 (1), hold +0.121
full, fast                      setup +2.147, hold -0.101 (116)            setup +2.168, hold +0.056
reduced, slow                   setup +2.086, hold -0.175 (10)             setup +2.302, hold +0.121
reduced, fast                   setup +4.806, hold -0.101 (130)            setup +4.912, hold +0.056
shift, slow                     setup +12.823, hold -0.175 (10)            setup +13.071, hold +0.121
shift, fast                     setup +16.072, hold -0.085 (65)            setup +16.227, hold +0.056
=============================== ========================================== ==========================================

Worst slacks in ns, violating endpoints in brackets. Nearly all of what flat timing missed (run record cebalrai_roi route 7) came from the capacitance ranges of the newer views, which neither the flow nor sign-off reads. On the views that sign-off reads, one endpoint is left: ``u_sector1/tolerance_col[0]``, fed by ``u_sector1/par_tol_col[0]``.

The partition's timing view leaves out the derates
--------------------------------------------------

The flow writes the partition's timing views with ``write_timing_model`` (``do-generate_abstract``, one corner a session). A view written with the SDC's derates and one written after ``unset_timing_derate`` are the same to the last digit: the command sets the derates aside. A view's setup and hold arcs at an input are checks against the partition's clock pin, and so hold the partition's own input path and capture clock tree at their nominal delays, while the top that reads the view derates only the view's delay arcs. The flow's view also reads the partition's nominal extraction, where sign-off scales capacitance by 1.12 at slow and 0.88 at fast.

At ``par_tol_col[0]`` (slow corner, the partition alone, input delay zero against ``clk_core``): the derates take 0.101 ns off the setup slack and 0.101 ns off the hold slack. The path runs through a hold delay cell (0.58 ns nominal), an input buffer and a capture clock tree of 1.33 ns.

Fix (branch ``next``): ``scripts/write_sector_view.tcl`` writes a second view of the partition a corner a session, from the routed partition under the flow's constraints, with its extraction scaled as sign-off scales it, the views that sign-off reads, and each input's setup and hold arcs moved by what the derates take off that input's slack (``input_derate_shifts`` in ``scripts/kit_views.tcl``, 875 check values over 144 inputs; most 0.119 ns at slow, 0.075 ns at typical, 0.050 ns at fast). The top's closing pass and its sign-off read these views; its stages before the closing pass keep the flow's own, which would otherwise be built again from synthesis.

Hierarchical timing with the new views, same copies: setup -0.04 ns at slow (against flat -0.053 ns, 13 ps apart, where the flow's view was 88 ps apart), hold +0.06 ns at fast (unchanged).

A trap met on the way: a view written after a timing report in the same session counts the SDC's output load twice (clock-to-output arcs 0.10 to 0.19 ns too slow at slow). The flow's and the new writer's sessions write before any report.

The top with the new views (run record cebalrai_roi route 8)
------------------------------------------------------------

On a copy of the clean run's build folder, ``make finish-cebalrai_roi abstract-cebalrai_roi`` at a19ad3f (branch ``next``) reran the partition's abstract stage, which wrote the new views and the flow's own views again to the same bytes, and the top's closing pass, finish and abstract; every other stage of both levels was reported up to date. The closing pass, now timing the partitions by the new views, read setup -0.25 ns at ``u_sector1/par_tol_col[0]`` and -0.08 ns at ``u_sector3/win_data[55]`` on its scaled extraction and left +0.15 ns after sizing (7 cells new, resized or moved).

``make check-flat-timing`` on that top's sign-off netlists and parasitics passes in every mode and corner:

=============================== ========================================== ==========================================
mode, corner                    kit's own views (0.1.4)                    flow's and sign-off's views (0.1.3)
=============================== ========================================== ==========================================
full, slow                      setup -0.342 (29), hold -0.175 (10)        setup +0.105, hold +0.121
full, fast                      setup +2.146, hold -0.101 (116)            setup +2.167, hold +0.056
reduced, slow                   setup +2.086, hold -0.175 (10)             setup +2.302, hold +0.121
reduced, fast                   setup +4.806, hold -0.101 (130)            setup +4.912, hold +0.056
shift, slow                     setup +12.828, hold -0.175 (10)            setup +13.076, hold +0.121
shift, fast                     setup +16.074, hold -0.086 (65)            setup +16.229, hold +0.056
=============================== ========================================== ==========================================

On the kit's own views the design misses: that stays open (``check-kit-views``, and the pending row ``kit-views``). Closing it means running the flow and sign-off on those views (sign-off takes a ``[[corner]]`` ``lib`` in place of the kit's) and building the top again.

Hand-off models
---------------

The hand-off Liberty models (``scripts/write_timing_model.tcl``) had the same gap, which doc/integration.rst left to the integrator. They now take the same shift after ``write_timing_model`` (a328a2c), and ``make check-models`` times the netlist with the constraints' derates and the model with the same derates on its delay arcs. On the route 8 top's sign-off folders (``make handoff-views-cebalrai_roi`` and ``make check-models`` on a copy): 18 models, 111 paths, largest difference 4 ps; the top's reduced-mode model fails the full-mode paths, and the partition's full slow model as ``write_timing_model`` wrote it fails by up to 0.100 ns at its inputs (``scan_in[1]`` setup), as they must.
