cebalrai_roi bench 3: core reset behind a long readout stall
============================================================

The bench gained a ``clk_core`` reset at the end of a long readout stall, at the end of ``reset_core`` and alone as ``reset_core_stall`` (testbench manual). ``ro_ready`` is held low for 240 events at the 1 MHz trigger rate with all eight streams at the trigger rate, and ``rst_core_n`` alone is pulsed for 5 to 8 ``clk_sys`` cycles at the end of the stall, when every stream is 175 events past the oldest track word on the link. 300 more events follow, and the run lasts until the block is idle. The bench fails the run if the streams are 127 events or less ahead at the reset.

Cause
-----

After a ``clk_core`` reset ``roi_slot_ctl`` started each layer's lead again from the 8-bit difference between the layer's first close record and the first take. A distance of 175 events read as -81, so the slot control took the streams to be behind the track side and released every slot stored after the reset at once. Lines from ``reset_core_stall`` with seed 1 on the RTL of 849ab1f:

.. code-block:: text

   [244289.428 ns] rst_core_n with every stream past event 239 and the track link at event 64 word 1, 175 events apart
   BENCH FAIL at 593265.205 ns: hang: 50.0 us after the last event the track link is at event 293 word 5 of 540, ...
   BENCH FAIL at 593265.205 ns: event 9e (number 64, ...), track a0 (taken after the reset) (its hits in sector 1 were lost, yet trailer 9e80000000000000 shows no drop there): received none, expected none
   BENCH FAIL 2091 errors in reset_core_stall

Events 242 to 283 came out with count 0 and no drop flag, and from event 284 no trailer came out.

Fix
---

The slot control keeps each layer's lead, the last take and the last close records through a reset of one domain alone (6622d87, plan, section Slot ring). The first take and the first record after the reset move the lead on by their tag steps, and the first cycle of the ring clear judges the writers' hold from the kept lead, so a writer far ahead of the track side finds its ring full. Only a start clears the lead: the partition's new synchronizer ``u_reset_start`` on ``clk_core`` is asserted while ``rst_core_n`` and ``rst_sys_n`` are both low. The interface manual's limit on the distance after a ``clk_core`` reset is gone. In its place the reset-length limit that ``clk_sys`` had now covers either reset, the track link may leave out at most 159 events in a row, and the 127-event condition applies after a start.

Results
-------

48 runs of ``reset_core_stall`` (seeds 1 to 4, stalls of 200, 240 and 300 events, the reset 20 or 10 events before, at, or 10 events after the end of the stall):

=========================== =========================== ===========================
RTL                         33 runs, streams over 127   15 runs, streams 127 or less
                            events ahead                 ahead
=========================== =========================== ===========================
849ab1f                     33 fail                     stopped by the precondition
                                                        check (one, at exactly 127,
                                                        also fails with 1,303 errors)
6622d87                     33 pass                     stopped by the precondition
                                                        check
=========================== =========================== ===========================

With seed 1 on 6622d87, event 64's trailer shows the drop (``9e80001100000000``), 192 events show drops and 274 of 540 find every ring free. ``signoff run signoff/cebalrai_roi.toml --only design,bench`` at 6622d87 passed 19 of 19 bench items before the case was added, and again with it on the merged branch. ``make check-slot-ctl`` passes 16 of 16 seeds on 6622d87, and its late-hold case fails on all 16. Its core reset now keeps the streams 130 to 250, then 300 to 900 events past the track side. With only the new port added to the old slot control, seeds 1 to 4 fail at the first record after the reset (lead -4 where 252 is expected).

The twelve listed runs took 8.1 to 12.0 s one after another before the case and 10.6 to 11.4 s after it, on a shared machine.

Not covered
-----------

A ``clk_core`` reset whose assertion falls within a setup or hold window of a ``clk_core`` edge that carries a take or a close record can leave a lead wrong until the next start, because the registers that carry a take or a record are cleared asynchronously while the lead registers keep their state and may capture a half-cleared step. The window is about the flip-flops' setup and hold time in each clock period. No simulation shows it, and none was tried. The protocol models leave out the lead (protocol models document).
