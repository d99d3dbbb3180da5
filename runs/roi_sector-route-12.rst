roi_sector route 12: the partition with the lost-trailer counts in the close-record buffer
==========================================================================================

The partition was built again by ``make abstract-roi_sector`` at ``NUM_CORES`` = 8 on the RTL of d25bab4, in a build folder begun empty, with the flow settings of route 11 (synthesis as one, wrappers kept as modules). The writers' count of trailers without a close record now crosses through the close-record buffer as flagged entries of one byte each, a count of 16 or more clears the rings once and holds them full until the slot control has taken it, and a marker entry separates the records written before the writers left their clear (plan, section Slot ring).

Utilization
-----------

The first form of the change (eee4041) kept each count in a 32-bit register beside the buffer and took the partition over the floorplan check:

.. code-block:: text

   FAIL utilization                  55.2% (540923 um2 of cells, 980619 um2 free)

Its synthesis had 70 more flip-flops than b96ff63's (5,334 against 5,264 outside the wrappers), 64 of them the two count registers. With the count sent through the buffer, the build places at 54.9%:

.. code-block:: text

   ok   utilization                  54.9% (538133 um2 of cells, 980619 um2 free)
   floorplan check: passed

Faults found on the way
-----------------------

The ECO's setup repair stopped the session at -0.137 ns (it began at -0.530 ns on the scaled extraction):

.. code-block:: text

   Signal 11 received
    3# rsz::Resizer::stitchTrees(...)
    4# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
    6# rsz::UnbufferMove::doMove(...)

The repair already skipped buffering and gate cloning (route 11, RSZ-0074). It now skips buffer removal as well (``flow/roi_sector/eco_edits.tcl``), and the rerun of the ECO stage sized 17 cells and swapped 12 pin pairs to +0.102 ns on the scaled slow corner, and inserted 11 hold buffers to +0.053 ns. Its detailed routes ended with 0 violations and 0 antenna violations.

``signoff run signoff/roi_sector.toml --record -j 5`` on that build passed 27 checks and failed slack:

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 1823 s
           fail setup/full/slow_1p08V_125C: -0.016394 ns (at least 0), g_reader[0].u_reader.tag[6]$_DFF_P_/Q to g_reader[0].u_reader.request_valid$_DFF_PN0_/D; 1 of 11374 endpoints miss, by 0.01639 ns in all

On that path a ``sg13g2_nand4_1`` drives 56 fF with a 1.03 ns slew, and the launch clock, behind the reader's beat clock gate, arrives 0.22 ns after the capture clock. Sign-off's extraction read the path 0.12 ns worse than the ECO had left it. The ECO's setup repair now keeps 0.25 ns (deb7a38), and the ECO stage ran again: it sized 44 cells and swapped 17 pin pairs, reaching +0.109 ns in its own view, with the same 11 hold buffers. The record run wrote its figures to ``runs/signoff.csv`` (0e2216a), so that file holds the figures of the build before this last ECO. The final build is within 2% of them.

The flow's own report of the final partition (``make report-roi_sector REPORT_STAGE=finish``, estimated with the flow's views, against 0.217 ns before the last ECO):

.. code-block:: text

   cells                       30005
   flops                        5544
   cell area                     596987 um2
   setup slack slow            0.297 ns, total 0.000 ns
   hold slack fast             0.048 ns, total 0.000 ns

Sign-off
--------

``signoff run signoff/roi_sector.toml --release -j 10`` at 0e2216a on the final build, in a checkout beside the lock:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  crossings    11 of 11 items passed, 390 s
   PASS  lvs          10 of 10 items passed, 798 s
   PASS  slack        57 of 57 items passed, 977 s
   PASS  drc          3 of 3 items passed, 997 s
   PASS  mutants      2 of 2 items passed, 1167 s
           note: survivor 98 (control): rtl/roi_slot_ctl.sv:171: u_slot_ctl.g_layer[0].count_byte[1] stuck at 0 in 'count_byte + 2'd1', in the logic of u_slot_ctl.g_layer[0].count_byte (Yosys's $add, pin A, bit 1 of 2)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roi_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================== ============== ==============
figure                   route 11       route 12
======================== ============== ==============
setup, full, slow        +0.041 ns      +0.056 ns
hold, worst              +0.035 ns      +0.042 ns
cell area                593,720 um2    596,990 um2
placed cells (check)     533,161 um2    538,133 um2
synthesized cells        24,287         24,529
wire length              1.937 m        2.003 m
power                    20.88 mW       20.80 mW
======================== ============== ==============

Mutant 98 survives the bench because only a stop of 2^24 trailers reaches the fourth byte of a count; the slot control's unit test kills it (testbench manual, Surviving mutants).

Rebuild on a new machine
------------------------

The partition was built again from an empty folder on another machine at 22453cd (``make abstract-roi_sector``, 8 threads, about an hour), whose RTL and partition scripts are those of 0e2216a. Its ECO read setup -0.53 ns before repair and added 11 hold buffers, as before. ``signoff run signoff/roi_sector.toml --release -j 6`` at 22453cd gave SIGNOFF PASS (30 checks, record 18 of 18) with the same figures as the table above: setup +0.056355 ns, hold +0.042204 ns, 596,990 um2, 24,529 synthesized cells, 20.799 mW and 2.0032 m of wire.

The stricter antenna probe (the kit's antenna deck with no credit for a driver's diffusion, run with KLayout on that GDS) marks three gates, each with two gate shapes and no diode, at cumulative ratios of 200.6 (Metal3 181.0, near (750.3, 217.7)), 218.3 (Metal2 170.2, near (1057.5, 184.1)) and 214.0 (Metal4 181.8, near (264.0, 921.9)) against 200. Sign-off's ``antenna`` check and the kit's deck in ``drc`` pass on the same GDS, and nothing in the flow was changed for the probe.

