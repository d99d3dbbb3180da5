cebalrai_roi, fifth routed top: a second ECO pass and an antenna pass on the fourth top's routes
===============================================================================================

The fourth routed top (run record cebalrai_roi route 4) was taken up again from its routed database. Its stamps up to the route stage stayed up to date; ``make`` ran the ECO stage again with a second pass added (``flow/cebalrai_roi/eco_repair.tcl``) and a new ``antenna`` stage after it (``flow/cebalrai_roi/eco_antenna.tcl``), then finish and abstract, in the one build folder, at ``NUM_CORES`` = 4. The ECO's first pass gave the same database to the byte as before (``5_4_eco.odb``), and so did each pass between a scratch trial and ``make``.

Cause
-----

Sign-off of the fourth top read what the ECO had not seen:

- Setup -0.066 ns at ``u_merge/dbl_ready[0]``, where the ECO's session read +0.368 ns. Sign-off reads one extraction at every corner and scales its capacitance through the SPEF header (``*C_UNIT 1.12 PF`` at slow, 0.88 at fast); the ECO read the nominal extraction. Read the way sign-off reads it, the ECO's session gives -0.07 ns, as sign-off does. The register stands beside the partition pin that it drives on the west edge of ``u_sector0``; its logic is in the merge on the east strip, and its D path crosses the die by the north strip through ten repeaters (2.27 ns), while its Q paths have 6.8 ns to spare.
- 16 slew and 4 capacitance misses. All but the SRAM inputs are nets that detailed routing took round the partitions: ``net17854`` runs 5.4 mm (Metal2 1,456 um, Metal3 2,357, Metal4 1,061, Metal5 611) for 0.74 mm between its pins, from the vertical channel down to the horizontal one, out to the east strip and back along the north strip. The global-route stage had placed its repeaters for the short way. ``win_data[0]``, a constant, was one tie cell in the east strip driving four partition pins across the die (2.98 ns at the diodes beside them). Three readout SRAM data inputs were driven by hold delay cells 260 to 350 um away (0.77 ns against the SRAM's 0.595 ns).
- 169 ps of clock slew at the typical corner on one hit-relay leaf (``clkbuf_2_2_0_u_test_mux_sys_root_channel_south``, a ``sg13g2_buf_8`` with four diodes and six registers down the channel).
- The ``clk_scan`` port met six gates of the test muxes with no buffer between (sign-off ``electrical``, ``port_buffers``).

Fix
---

The second pass reads parasitics extracted from the first pass's routes, scaled per corner as sign-off scales them, and in one session:

- plans its electrical edits on the routed wires first: pins over 2.25 ns of slew (the cells' 2.507 ns with 10% in hand) or over their own limit, and drivers over their capacitance. A buffer over its capacitance takes the next size. A net is followed along its own wires, as 2 um squares of all layers, from the driver to its farthest slow load, and gets a ``sg13g2_buf_4`` every 1.2 mm along that way, at least one, off the blocks; loads within 150 um of the far one go with it. A tie cell gives each far group of loads a tie of its own beside them. A register leaf whose pins see over 0.17 ns at slow gets the next size of driver (the typical corner reads about 0.77 times the slow one here); partition clock pins are left, as their drivers match the partitions' insertion;
- repairs setup by sizing and pin swaps only, to a margin of 0.15 ns (its buffering stops on RSZ-0074 in a routed database);
- gives a register whose D pin stays under 0.2 ns a later clock through ``sg13g2_buf_2`` stages beside its clock pin, where its Q paths have a nanosecond to spare, its D and reset hold with margin, and its clock stays no later than the latest top register on the same clocks; its scan input takes as many stages of the same cell, so that shift-mode hold on that pin (0.083 ns at fast) keeps its margin. The stage was measured at 0.22 ns at slow;
- applies the planned edits, puts a buffer beside each input port that meets more than one cell (antenna diodes aside), and repairs hold.

The antenna pass then reads the checker's report of the routed second pass: a gate that the rounds of diodes leave over a ratio takes the smallest cell of its kind whose input has the gate area, and is routed again. In both trials one gate was left (``fanout15152/A``, a ``sg13g2_buf_2``, Metal2 cumulative ratio 254 against 200, with a diode beside it from each round); as a ``sg13g2_buf_4`` it passes.

Trials
------

Four scratch trials of the second pass on a copy of the first pass's database, each read with the project's own timer (the ECO's scaled parasitics of the routed result, the mode's constraints, each corner alone):

=========================================== =============================================================
trial                                       outcome
=========================================== =============================================================
1, as first written                         stopped: RSZ-0074 in setup repair's buffering; then names that insert_buffer numbers, brackets in pin lists and clock cells kept from sizing
2, useful skew in units of seconds          every endpoint under 0.2 ns took three stages; setup +0.14 ns, no slew or capacitance miss, hold met in every mode; but clk_core skew over both levels 0.608 ns (limit 0.6) and the skew stages' supplies unconnected (kept before ``global_connect``), which sign-off's IR check found
3, bound by the launching register          latencies read from path ends did not compare with each other; stopped
4, bound by the latest top register         dbl_ready[0] and beat_data[14] take one stage each; the rest are left
=========================================== =============================================================

Results
-------

``signoff run signoff/cebalrai_roi.toml -j 6 --record`` on the build that ``make`` made with the fourth trial's scripts, run alone, and the project's checks on its sign-off netlists and parasitics (copied aside, so that they ran beside the sign-off run):

============================================ ========================== ==========================
item                                         fourth routed top          this build
============================================ ========================== ==========================
sign-off                                     FAIL, 20 checks pass       **SIGNOFF PASS**, 30 checks
setup, full, slow (sign-off)                 -0.066 ns, 6 endpoints     +0.038 ns
hold, every mode and corner (sign-off)       met                        +0.052 ns (fast)
slew and capacitance misses, every corner    16 and 4 at slow           none
clock slew, typical                          169 ps on 3 pins           146.6 ps worst
``clk_core`` skew over both levels, slow     0.513 ns                   0.510 ns (4.175 to 4.685 ns)
DRC, LVS (kit decks, in the full run)        one deck killed; LVS race  pass, pass
antenna (sign-off)                           pass                       pass
flat setup, full, slow                       -0.297 ns                  -0.189 ns
flat hold, reduced, slow                     -0.136 ns                  -0.130 ns
flat hold, shift, slow                       -0.287 ns                  -0.209 ns
rate switch, slow netlist, top registers     4.128 ns                   4.148 ns (root 4.268 ns)
rate switch, fast netlist, top registers     4.228 ns                   4.228 ns (root 4.328 ns)
scan, four-state, utilization                pass                       pass
============================================ ========================== ==========================

The ECO's second pass gave 48 repeaters on 19 nets, three tie cells, four larger placement buffers, two larger leaf clock buffers, buffers at ``clk_scan`` and ``scan_en`` (whose port met an input buffer and a second cell), 14 resized cells and 11 pin swaps, and one useful-skew stage each at ``u_merge/dbl_ready[0]`` and ``u_merge/beat_data[14]``. The worst setup path now ends at ``u_router/win_data[211]``.

Flat timing of both levels reads the same top-level paths about 0.2 ns worse than sign-off (``u_merge/dbl_ready[0]``: launching clock 4.713 ns, capturing clock 4.167 ns, slack -0.151 ns); the cause of that difference was not traced in this session. Its hold misses at the partitions' synchronizers are unchanged, as the partition was not rebuilt.

What was not run
----------------

The rate-switch run with fast delays reads 4.328 ns at the root, 4.228 ns at the top's registers and 4.258 ns in the partitions. ``make handoff``, ``make check-models`` and ``make check-pins`` ran on this build after its sign-off and pass (the pin check's swapped-pair case fails, as it must). No ``make signoff`` from an empty build folder has been run to its end, so release 1.0 is not made.
