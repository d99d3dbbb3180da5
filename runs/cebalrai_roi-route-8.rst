cebalrai_roi route 8: the clean run's top closed again on the partition views with derates
==========================================================================================

What was run
------------

The clean run's build folder (run records cebalrai_roi route 6 and 7) was copied to a second folder, and the checkout of branch ``next`` at a19ad3f (the partition views of run record cebalrai_roi views 1) ran ``make finish-cebalrai_roi abstract-cebalrai_roi`` there at ``NUM_CORES`` = 4:

- The partition's abstract stage reran, since its inputs now list ``scripts/write_sector_view.tcl`` and ``scripts/kit_views.tcl``. It wrote the flow's own views again, byte for byte the same, and the new views (``roi_sector_CORNER.signoff.lib``). Every other stage of the partition, and the top's stages up to the antenna pass, were reported up to date.
- The top's closing pass reran, reading the new views through ``flow/cebalrai_roi/sector_views.sh``, then its finish and abstract. Closing pass, finish and abstract took 32 minutes.

Then ``signoff run signoff/cebalrai_roi.toml -j 4 --record`` on that build (its configuration now names the new views), and the project's checks by their make targets on a copy of that run's layout and parasitics folders, taken once it had written them, with the partition's release sign-off folder beneath.

Closing pass
------------

On its extraction scaled as sign-off scales it, the pass read setup -0.25 ns at ``u_sector1/par_tol_col[0]`` and -0.08 ns at ``u_sector3/win_data[55]`` (-0.18 ns and -0.01 ns with the flow's views in run record cebalrai_roi route 7), sized 7 cells to +0.15 ns (its margin) and kept hold at +0.06 ns. The scan shift's sessions put the same two delay cells as before. Detailed routing ended with 0 violations and 0 antenna violations.

Sign-off
--------

``signoff run signoff/cebalrai_roi.toml -j 4 --record``, in the checkout of ``next`` at a19ad3f (no lock to compare there):

.. code-block:: text

   SIGNOFF PASS cebalrai_roi: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   figures: synth_cells=25853 cell_area_um2=7.1387e+05 wire_length_um=4.5231e+06 power_mw=120.77
            setup_slack_ns=0.11343 hold_slack_ns=0.056007 timed_endpoints=35825 exceptions=67 excepted_endpoints=1224

The run took 2 h 54 min, most of it in the kit's DRC decks, which this version of the command runs in six parts with the record run (its longest part 2 h 25 min). Setup rose from +0.035 ns (route 7) to +0.113 ns with the partitions timed by the new views; hold is unchanged.

The release run, ``make -o signoff-roi_sector signoff-cebalrai_roi SIGNOFF_FLAGS=--release`` at 114aa84 in a checkout with the lock (54 min):

.. code-block:: text

   SIGNOFF PASS cebalrai_roi: 31 passed; not applicable: frozen, rebuilt, faults
   figures: setup_slack_ns=0.11343 hold_slack_ns=0.056007 cell_area_um2=7.1387e+05 power_mw=120.77

Its netlist and database are the same bytes as the record run's, and its parasitics differ only in their date line, so the checks below, which read copies of the record run's folders, read the release's netlists. This build is release 1.0 (``runs/release-1.0.rst``).

Project checks
--------------

By their make targets on a copy of the record run's layout and parasitics folders (``SIGNOFF_OUT`` pointing at it), with sign-off's standard-cell views unless named:

=============================== ===================================================================================
check                           result
=============================== ===================================================================================
check-flat-timing               PASS in every mode and corner: setup +0.105 ns (full, slow), hold +0.056 ns (fast) and +0.121 ns (slow)
check-clocks                    PASS: clk_core insertion 4.051 ns, skew 0.348 ns at slow (1.834 and 0.204 ns at fast); clk_sys 3.922 and 0.349 ns (1.752 and 0.166 ns)
check-clock-duty                FAIL at slow by 0.2 ps: least group root 4.300 ns at ``u_test_mux_core_root_channel_east_buffer`` (-47.2 ps against 47 ps); partition pins -16.7 to -13.1 ps (window -26 to -7 ps); fast passes (-11.2 ps)
check-rateswitch                FAIL. RTL passes (4.347 ns). Slow netlist: 4.347 ns at the root, 4.288 ns at the top's registers, 4.228 to 4.268 ns in the partitions. Fast netlist: 4.337 ns at the root, 4.288 ns at the top's registers and 4.288 to 4.298 ns in the partitions
check-scan                      PASS: 10 chains shifted intact
check-fourstate                 PASS on the RTL and the netlists
check-utilization               PASS: 53.2%; channels 60.00 and 59.64 um
make handoff, check-models      PASS: 18 models, 111 paths, largest difference 4 ps; the wrong-mode model and the model without derates fail, as they must
check-pins                      PASS; the swapped pair fails at north position 132, as it must
check-kit-views                 FAIL: flat timing setup -0.342 ns (full, slow, 29 endpoints), hold -0.175 ns (slow, 10) and -0.101 ns (fast, 116); clock duty -47.5 ps at slow; rate switch 4.258 to 4.278 ns in the partitions and 4.278 ns at the top's registers at slow, 4.298 ns at fast
=============================== ===================================================================================

The rate switch and the clock-duty check read the same figures on the route 7 top's netlists, whose clock trees are the same. Both stay open (pending rows ``rate-switch``, ``clock-duty``), and the views that the check-kit-views row names stay open as ``kit-views``.
