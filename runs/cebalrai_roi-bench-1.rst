cebalrai_roi bench 1: resets inside a clk_core stop
===================================================

The bench gained two cases in which a reset starts and ends while ``clk_core`` is stopped by a rate switch from full to reduced rate. ``rate_switch`` pulses ``rst_sys_n`` with the track buffer full behind readers that wait for hits, and ``reset_ro`` pulses ``rst_ro_n`` with words in the readout buffer. Both runs fail on the current RTL at both levels. The RTL is frozen, so the cases stay as they are and both runs stand in the pending list.

Cause
-----

The core side of the track buffer (``roi_trk_in``) and the write side of the readout buffer (``roi_readout``) see the other side's reset only through a two-stage ``roi_sync`` on ``clk_core`` (``u_sync_sys_reset`` and ``u_sync_ro_reset``). A pulse of a few nanoseconds, with its synchronized release two edges of its own clock later, is over before ``clk_core`` runs again, so the synchronizer never samples it low. The reset side restarts its pointer at zero while the other side keeps its own. The partition's slot rings have a ready and acknowledge handshake for this case, and the top's two buffers have none.

A probe in a scratch build (not part of the bench, which may not look inside the design) showed for ``rate_switch`` with seed 1 that ``rst_sys_n`` fell 12.7 ns after the last ``clk_core`` edge, that ``sys_rst_n`` was released at 88,703.9 ns before ``clk_core`` ran again, and that ``u_trk_in.sys_ready`` never fell. The track buffer then held 16 words (write pointer Gray 0x16, read pointer Gray 0x0e). For ``reset_ro``, ``rst_ro_n`` fell 25.9 ns after the last ``clk_core`` edge and ``u_readout.ro_side_ready`` never fell.

Lines from the runs (``signoff run --only design,bench,coverage,mutants``, both levels alike):

.. code-block:: text

   [88253.889 ns] last 16 words taken on the link are in the track buffer, up to event 58 word 9
   [88667.389 ns] RESET_SYS asserted
   BENCH FAIL at 92818.034 ns: readout word aa4ea2850a4357e2 belongs to no open event (58 of 68 closed)
   BENCH FAIL at 108834.568 ns: event ab (number 58, trailer at 93468.0 ns), track b5 (taken after the reset): received none, expected ab5aca5beae3bde0
   BENCH FAIL 12 errors in rate_switch

   [25101.993 ns] RESET_RO asserted
   [25109.993 ns] RESET_RO released
   BENCH FAIL at 25884.570 ns: readout word 2b3f6f8dc122d622 belongs to no open event (23 of 40 closed)
   BENCH FAIL 333 errors in reset_ro

The doublet ``aa4ea2850a4357e2`` is track 0x9d of event 0xaa, one of the tracks that were in the track buffer when it should have been emptied, and it arrives after that event's trailer. The tracks of event 0xab that were taken on the link after the reset give no doublet. After the readout reset the port offers words of events that were already closed on the readout.

Fix
---

Both buffers now have the slot rings' reset handshake (plan, section Resets), which is an RTL change after the freeze with these two failing runs as its reason. Their ``clk_core`` sides keep plain synchronizers reset by ``core_rst_n``, so no reset of another domain changes ``clk_core`` flip-flops between edges. After the change ``reset_ro`` passes. ``rate_switch`` still fails, on a doublet of the event whose end-of-event word was lost with the track buffer:

.. code-block:: text

   BENCH FAIL at 92768.034 ns: readout word aa76a66c9485d040 belongs to no open event (58 of 68 closed), after: [88669.389 ns] RESET_SYS released

In a probe build of an earlier variant of the fix, the late doublets came from tracks taken by the core before the reset. They left partition 1 after partitions 0 and 2 had sent doublets of the next event, because the merge had no marker of the event to wait for. The core can also still take up to two stale tracks in its first two cycles after the stop. The run stays in the pending list with this cause, which is not settled.

Results
-------

================================= ================================ ======================================
item                              before (sign-off at the landing) after
================================= ================================ ======================================
top runs                          12 of 12 pass                    10 of 12 on the frozen RTL, 11 of 12 with the fix (rate_switch fails)
partition runs                    12 of 12 pass                    10 of 12 on the frozen RTL; with the fix not yet run at this level
top coverage, lines and branches  844/844 lines, 354/355 branches  cannot run (a run fails)
partition coverage                100% lines, 99.5% branches       cannot run (a run fails)
top mutants                       26 of 30, 17 of 20 control       cannot run (a run fails)
partition mutants                 29 of 30, 19 of 20 control       cannot run (a run fails)
``make lint``                     stops on 118 warnings            clean, with every waiver's reason
================================= ================================ ======================================

The bench without the two new cases is the bench of the landing, so its mutant scores are those of the before column. No new test kills a survivor. The survivors are classified in the testbench manual, section Surviving mutants. Gate-level simulation was not run, and it will fail on the same two runs. The lock check was left out of those runs.
