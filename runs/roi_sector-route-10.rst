roi_sector route 10: the partition on the slot control that keeps its lead through a core reset
================================================================================================

The partition was built again by ``make abstract-roi_sector`` at ``NUM_CORES`` = 8 on the RTL of 6622d87 and the constraint comments of 28f12e0. The slot control now keeps each layer's lead, the last take and the last close records through a reset of one domain alone, and only the new start synchronizer ``u_reset_start`` (asserted while ``rst_core_n`` and ``rst_sys_n`` are both low) clears them (plan, section Slot ring). Every stage ran from synthesis, since the RTL changed. Synthesis to the abstract took 35 minutes, at 08:01 to 08:36.

Sign-off
--------

``signoff run signoff/roi_sector.toml -j 6 --record`` at 9b3abe9, on the same build folder, with the verdict written to the build's verdict file as the ``signoff-roi_sector`` target does. The bench of that run is the one before the core-reset case ``reset_core_stall`` was added (merged in 750dd03).

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 277 s
   PASS  slack        57 of 57 items passed, 287 s
   PASS  lvs          10 of 10 items passed, 367 s
   PASS  bench        16 of 16 items passed, 534 s
   PASS  mutants      2 of 2 items passed, 1131 s
           note: survivor 29 (all): rtl/roi_slot_ctl.sv:142: u_slot_ctl.base_valid[1] stuck at 1 in 'base_valid[layer] <= 1'b1;', in the logic of u_slot_ctl.base_valid
   PASS  drc          3 of 3 items passed, 1662 s
   SIGNOFF PASS roi_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================== ============== ==============
figure                   route 9        route 10
======================== ============== ==============
setup, full, slow        +0.240 ns      +0.341 ns
hold, worst              +0.034 ns      +0.024 ns (shift, fast)
cell area                602,635 um2    598,061 um2
synthesized cells        25,280         25,248
wire length              1.907 m        1.914 m
power                    20.78 mW       20.56 mW
IR drop VDD, VSS         0.049%, 0.041% 0.055%, 0.042%
======================== ============== ==============

The new figures are in ``runs/signoff.csv``. The worst removal check is from ``u_reset_start`` to the slot control's ``base_valid`` flip-flops (+0.995 ns at slow), and the crossings check accepted the start synchronizer with no new entry.

Mutant survivor 29
------------------

The mutant survivor 29 ties the slot control's ``base_valid`` high. When the first take after a start comes before the first close record, the lead is then started and moved on by the first record's step from whatever the last-record register holds, which no bench run did. ``reset_core`` now adds a start across events left out on the link in which the core takes the first event before any stream's first trailer (testbench manual). ``signoff run --only lock,design,bench,coverage,mutants`` at bc2b07e then caught 30 of 30 mutants at the partition, 29 by ``reset_core``, and 28 of 30 at the top, with the four survivors argued equivalent before.

Release sign-off at 449d499
---------------------------

``signoff run signoff/roi_sector.toml -j 6 --release`` on the same build folder at 449d499, with the bench that carries the start case (the lock and the record compared):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 394 s
   PASS  bench        16 of 16 items passed, 537 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roi_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The stricter antenna probe of run record roi_sector route 9 (the kit's antenna deck with no credit for a driver's diffusion) was run again on this build's GDS and marks nothing.
