cebalrai_roi bench 5: a clk_pll that comes back by itself, and the writers' acknowledge bound
==============================================================================================

Two cases were added to the bench, written from the interface and integration manuals, and the slot control was changed until both pass with the rest of the bench.

Cases
-----

``pll_return`` (carried by ``reset_cfg``) stops ``clk_pll`` at full rate for 300 to 700 trailers and lets it come back by itself before the recovery that the integration manual gives. The writers' acknowledge cases (carried by ``reset_sys`` and ``reset_core``) place a trailer 3 ns after seven ``clk_sys`` and six ``clk_core`` cycles from the end of a ``rst_sys_n`` or ``rst_core_n`` pulse, at full and at reduced rate, and judge the next event exactly. The bench's margin for a writer's discard is that bound (227.17 ns at full rate, 325 ns at reduced rate) in place of 700 ns.

On the RTL of b96ff63, seeds 1 to 3:

========================= ==========================================================================
run                       outcome
========================= ==========================================================================
``pll_return``            fails 3 of 3, about 2,650 errors and a hang
``ack_bound``             fails 3 of 3, 26 to 27 errors
``reset_sys``             fails 3 of 3, on the acknowledge cases only
``reset_cfg``             fails 3 of 3, from the first events after the recovery of ``pll_return``
``reset_core``            fails 3 of 3, on the reduced-rate acknowledge case only
========================= ==========================================================================

.. code-block:: text

   hang: 50.0 us after the last event the track link is at event 1147 word 4 of 1650
   event 88 after RESET_SYS: 20 doublets expected, 0 received, trailer 2f80007f80000000

The ``rst_core_n`` case at full rate passes on b96ff63, whose acknowledge there came 22 to 47 ns before the bound (found by moving the trailer in one-cycle steps with ``+bound_after``).

Changes
-------

The first change (eee4041) sent the writers' count of lost trailers in a register beside the close-record buffer and kept the writers' ready low until the slot control had read it. It passed both cases but placed the partition at 55.2% (the floorplan check allows 55%), and with this bench it failed ``rate_switch`` (event 48, after 16 trailers around a rate switch, dropped in every layer) and ``reset_core`` (the first two events after a core reset across 140 left-out events dropped), because any lost record cleared the rings and the acknowledge waited for the count. The count then moved into the buffer itself, as flagged entries of one byte each (072046d). In d25bab4 only a count of 16 or more clears the rings, a flag keeps the rings full to the writers while such a count is on its way instead of delaying the acknowledge, and a marker entry tells the slot control which records were written before the writers left their clear.

Result
------

``signoff run signoff/cebalrai_roi.toml --only bench -j 4`` on the RTL of d25bab4 with this bench:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 161 s
           note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow

With seed 1, ``reset_cfg`` shows ``clk_pll back after 531 trailers on every stream`` and ``307 events follow the recovery``, and the acknowledge cases read, for example, ``RESET_CORE at reduced rate: trailer 06 ... 328.000 ns after the release, bound 325.000 ns``. ``+test=pll_return`` and ``+test=ack_bound`` with seeds 2 and 3 on the same build pass (366 and 394 trailers for ``pll_return``). The slot control's unit test (``make check-slot-ctl``) passes 16 seeds. The mutant draw and coverage of the new RTL and bench were not run here; they run in ``make bench`` and in sign-off.
