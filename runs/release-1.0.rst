Release 1.0
===========

Release 1.0 is built from commit 114aa84 of the main line: the route 8 top (run record cebalrai_roi route 8) over the clean run's partition.

What was built
--------------

One build folder, begun empty at commit 5766c8a and built by ``make`` at ``NUM_CORES`` = 4 over five sessions, each command rerunning only the stages whose inputs had changed since their stamps:

- ``make -j2 cts-cebalrai_roi signoff-roi_sector SIGNOFF_FLAGS=--release`` at 5766c8a: the partition from RTL to GDS and its timing views, its release sign-off, and the top to its tree stage.
- ``make finish-cebalrai_roi abstract-cebalrai_roi`` at 1cd6567: the top's route stage, ECO, antenna pass, finish and abstract (run records cebalrai_roi route 6 and 7).
- The same command at 66dc99d: the top's closing pass, finish and abstract (run record cebalrai_roi route 7).
- The folder was then copied, and the same command at a19ad3f reran the partition's abstract stage (which adds the partition views with derates and wrote the flow's own views again to the same bytes) and the top's closing pass, finish and abstract (run record cebalrai_roi route 8). Every other stage was reported up to date. The flow files of 114aa84 are those of a19ad3f; the commits between change scripts of the checks and hand-off views, documents and the record of figures.

What was run and passed
-----------------------

- Partition: ``signoff run signoff/roi_sector.toml --release`` on this build folder at 5766c8a: SIGNOFF PASS, 29 checks, among them DRC and LVS with the kit's decks; setup +0.188 ns (full, slow), hold +0.020 ns (shift, fast), clock slew 73 ps, 577,901 um2 of cells (the partition's design is the one of run record roi_sector route 8). That checkout had no lock to compare; ``signoff run signoff/roi_sector.toml --only lock`` at 114aa84 passes (2 of 2 items).
- Top: ``make -o signoff-roi_sector signoff-cebalrai_roi SIGNOFF_FLAGS=--release`` at 114aa84, with the lock compared:

.. code-block:: text

   SIGNOFF PASS cebalrai_roi: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock, design, size, structure, equiv, placement, crossings, routing, parasitics, electrical,
         slack, corners, bench, grid, coverage, power, antenna, macros, lvs, rtl, drc, gatesim, ir,
         clocks, constrained, exceptions, sdc, mutants, levels, goals, record
   figures: synth_cells=25853 cell_area_um2=7.1387e+05 wire_length_um=4.5231e+06 power_mw=120.77
            setup_slack_ns=0.11343 hold_slack_ns=0.056007 timed_endpoints=35825 excepted_endpoints=1224

- Project checks, by their make targets on a copy of the top's record run's layout and parasitics folders (run record cebalrai_roi route 8; its netlist and database are the same bytes as the release run wrote, and its parasitics differ only in their date line): flat timing of both levels in every mode and corner, clock insertion and skew across the levels, utilization and channels, four-state simulation, scan shift through all ten chains, the hand-off views with the model check (18 models within 4 ps) and the pin check pass. The model check's two bad cases and the pin check's swapped pair fail, as they must.

What stays open
---------------

Each stands in ``signoff/pending`` with its figure and cause:

- ``rate-switch``: the netlist simulation of the rate switch reads 4.228 ns in the partitions and 4.288 ns at the top's registers at slow, and 4.288 ns at fast, against 4.3 ns. The partitions' own trees and the top's register trees shorten the low phase by 60 to 120 ps at slow. The RTL run passes.
- ``clock-duty``: the static duty check misses its 47 ps budget at one group root by 0.2 ps at slow (4.300 ns).
- ``kit-views``: on the kit's own standard-cell views (revision 0.1.4, with input capacitance ranges), which the flow and sign-off do not read, flat timing misses setup by 0.342 ns and hold by 0.175 ns, and the rate switch reads 4.258 ns at slow.

The README lists the known weaknesses, among them that the top's stages before its closing pass read the flow's partition views, without the derates.
