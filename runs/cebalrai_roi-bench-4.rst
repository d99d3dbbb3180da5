cebalrai_roi bench 4: clk_core stopped across hundreds of trailers
==================================================================

The bench gained two long stops of ``clk_core`` (testbench manual, section Long stops of clk_core across many trailers). ``pll_loss``, carried by ``reset_cfg``, stops ``clk_pll`` at full rate for 460 trailers on every stream and recovers as the integration manual gives it, with ``rst_core_n`` and ``rst_cfg_n``. ``reset_core_hold``, carried by ``reset_core``, holds ``rst_core_n`` alone for 538 trailers. In both the streams run at the trigger rate, 300 events follow the stop, and the run lasts until the block is idle. The reference now also judges the writers' hold after a clear of the rings.

Cause
-----

The slot control kept each lead through a reset of one domain alone and moved it on by the 8-bit tag step of the first close record after the clear. While ``clk_core`` is stopped, the close-record FIFO keeps eight records and loses the rest, and the ring clear emptied it, so after a stop across N trailers the step read N modulo 256 and the lead came out short by a multiple of 256. The release pointers were also chosen in the first cycle of the clear, from the lead of before the stop. At 6622d87, with seed 1:

.. code-block:: text

   [473410.855 ns] 460 trailers on every stream since clk_pll stopped, the track link at event 13
   BENCH FAIL at 823266.705 ns: hang: 50.0 us after the last event the track link is at event 525 word 1 of 770, trk_ready has been low for 49.1 us, ...
   BENCH FAIL at 823266.705 ns: event a5 (number 243, ...), track fc (taken after the reset) (its hits in sector 0 were lost, yet trailer a580000000000000 shows no drop there): received none, expected none

Fix
---

At 9c534dc the writers count, in 32 bits on ``clk_sys``, the trailers passed since each layer's last written close record. The close-record FIFOs are cleared only by a start, and during a ring clear the slot control drains the records written before it into the leads. Once the core is ready after the clear, the writers freeze their counts and hand them over through a second round of the reset handshake. The slot control adds them to the leads and to the last records' tags, chooses the release pointers from the new leads two cycles later, and opens the ring two cycles after that (plan, section Slot ring, and the models document). The reset-length limit of the interface manual now applies to ``rst_sys_n`` alone, and the writers' acknowledge comes at the latest eleven ``clk_sys`` and sixteen ``clk_core`` cycles after the resets end. The bench's margin for a writer's discard after a reset follows that bound (700 ns, from 300 ns).

Results
-------

=================== ============================ ============================================
case, seeds 1 to 5  RTL at 6622d87               RTL at 9c534dc
=================== ============================ ============================================
``pll_loss``        fails 5 of 5                 passes 5 of 5
``reset_core_hold`` fails 5 of 5                 passes 5 of 5
=================== ============================ ============================================

The slot control's unit test (``make check-slot-ctl``) now runs its clears as the partition does, with stops of 300 to 2,000 trailers and of 120 to 255 trailers with the streams held far ahead, and passes 16 seeds. Copies of the slot control with the counts left out of the leads, or with the release pointers chosen before the counts are applied, fail it with 6 of 6 seeds. All twelve listed runs pass at 7afa54d, in 21.4 s of simulation against 16.5 s before the two cases.

The partition's mutant draw on the new RTL (sign-off ``mutants`` in the record run of roi_sector route 11) leaves one survivor in the new logic, 109: ``sys_ring_clear`` stuck low, so that the writers never clear their half of the ring.
