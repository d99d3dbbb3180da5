roi_sector, sixth build and first SIGNOFF PASS
==============================================

The partition was built again from an empty build folder at ``NUM_CORES`` = 4 (``make abstract-roi_sector``), with the same RTL, constraints and flow as the fifth build except the ECO stage. In the fifth build sign-off had failed routing (5 of 8 items) and DRC (3 of 6) after the ECO, which had extracted parasitics in the session that then wrote the database. Extraction rewrites the routed wires that it reads, and the rewrite is not faithful. The ECO stage now extracts in a session of its own that writes only a SPEF, and the edit session reads that SPEF, sizes the 22 window-queue clock-gate enable drivers and one count-table flip-flop, removes the wires of the 58 nets of the 23 changed cells and routes them incrementally (router: no violation left, 5.5 minutes). Detailed routing of the full partition took 27 minutes.

``signoff run signoff/roi_sector.toml -j 6`` then gave **SIGNOFF PASS roi_sector: 29 passed** (not applicable: frozen, rebuilt, levels, goals, faults). A first run with ``--record`` wrote ``runs/signoff.csv`` and failed only on the pending row for its record, which was then removed.

=================================== ==========================
figure (sign-off, this build)       value
=================================== ==========================
setup slack, full, slow             +0.190 ns
hold slack, worst (full, fast)      +0.061 ns
setup slack, reduced, slow          +5.983 ns
placed cells                        29,640
cell area                           579,730 um2
utilisation (cells and macros)      74.7%
wire length                         1,866,927 um
power, bench workload, typical      19.03 mW
IR drop                             0.047%
clock latency / skew (sign-off)     1.803 ns / 0.270 ns
DRC (kit deck), LVS                 pass, pass (1,420 s for DRC)
=================================== ==========================

Sign-off's notes that stand: the SRAM is a black box in DRC and LVS; density was not checked by the DRC item; activity for power comes from a run without cell delays; two mutants survive (``roi_sync`` stage stuck at 1, ``dbl_valid`` never reset), within the limit.
