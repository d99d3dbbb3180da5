cebalrai_roi, first routed top and its sign-off
===============================================

The top was built from synthesis to GDS with the final views of the sixth partition build (``make abstract-cebalrai_roi``, ``NUM_CORES`` = 4), with the clock trees built by region (see the record of the clock trees by region). Stage figures are the flow's own, on its estimates and its nominal extraction.

=============================== ==================================================================
stage                           result
=============================== ==================================================================
tree stage (20.5 min)           setup +0.036 ns and hold repaired with 877 buffers, placement estimates; the extrapolator's gate matched from 6.43 to 4.82 ns mean arrival against 4.78 ns
global route (4.4 min)          no overflow, 27.5% of the routing resources used; repair from 27 setup and 73 hold endpoints to +0.021 and +0.032 ns
detailed route (59.7 min)       no violation and no antenna violation left, after three rounds of antenna repair
=============================== ==================================================================

The previous session's routed top (whole-core trees, views of the fifth partition build) had read -1.48 ns of full-mode setup at the slow corner at the same stage; its ECO's full reroute did not converge and it was finished without one.

ECO stage
---------

The ECO stage ran on the routed database: extraction in a session of its own, two single-corner sessions of shift-mode hold (82 delay cells at the fast corner, 28 at the slow one, mostly in front of scan inputs and partition pins), and the edit session, which started from -0.20 ns of setup and -0.42 ns of hold on the flow's constraints, added 83 buffers for slew and capacitance and 46 hold buffers, legalized 248 new, resized or moved cells and routed the wires of their 220 nets again. The incremental detailed route reached no violation after eight iterations (about 20 minutes). The antenna repair that followed started a further detailed route from 12,397 violations, and the stage was stopped there, 75 minutes into the session's remaining time, so that sign-off could run.

The top's final database (``6_final.odb`` and GDS) was therefore finished from the route stage's database without the ECO, with the flow's own finish targets (``do-finish do-gds``); its stamps for the ECO, finish and abstract stages were not written, so ``make`` runs those stages again. The flow's final report read -0.198 ns of setup and -0.422 ns of hold at the slow corner and -0.087 ns of hold at the fast corner on its own constraints.

Sign-off
--------

``signoff run signoff/cebalrai_roi.toml -j 12`` on that database, with the partition's PASS run on the same partition GDS (the partition was signed off again after its finish stage had rerun). Results as the run printed them, up to the time this record was written; DRC, levels and record had not yet reported:

=============== ===========================================================================================
check           result
=============== ===========================================================================================
pass            lock, design, bench, coverage, mutants, constrained, sdc, exceptions; size, routing, lvs, equiv, rtl, placement, grid, antenna, parasitics, corners, macros, power and ir passed their items but failed on pending rows written before the top was routed (``nothing fails under the pending row``), which are now removed
structure       16 unread inputs (``cfg_wdata[16]`` to ``[31]``) not listed
crossings       12 of 16: unlisted ``scan_out`` paths, reset tracing into the partitions' pins, readout pointer synchronizers whose second stage feeds 104 merge registers, the clock mux's select registers
electrical      9 of 28: slew and capacitance misses (worst slew 5.621 ns at ``ANTENNA_18/A``, capacitance 1,081 fF at ``u_router/win_data[200]``), which the stopped ECO had buffered
slack           53 of 63: setup -0.735 ns (full, slow); hold -0.364 ns (full and reduced, slow), -0.946 ns (shift, slow)
clocks          24 of 33: the clock mux's synchronizers clocked 3.5 ns before the port registers' mean; 177 ps clock slew at five synchronizer pins (typical corner)
gatesim         0 of 24: the partition's bank-request assertion fires from random starts before reset
=============== ===========================================================================================

The project's checks on the sign-off netlists: four-state simulation passes on the RTL and on both levels' netlists; the ten-chain scan shift gets 3 bits wrong in chain 9; the clock script measures clk_core insertion 7.179 ns and skew 3.300 ns across the levels at slow, since the top's trees do not yet allow for the partitions' own insertion (about 2.4 ns below their clock pins).

Flat timing of both levels' netlists (``make check-flat-timing``) misses setup by 0.873 ns (full, slow) and hold by up to 1.065 ns (reduced, slow, 348 endpoints at the partitions' crossings); utilization of the partition is 53.2% and the channels 60.00 and 59.64 um wide.
