cebalrai_roi, scan shift of the second routed top: falling-edge synchronizers in chain 9
========================================================================================

``make check-scan`` on the sign-off netlists of the second routed top shifted chains 0 to 8 clean and got 6 bits wrong in chain 9 (2671 flip-flops, 5 lockup latches)::

   FAIL scan: chain 9 bit 2670 of 5346 came out 0, expected 1
   ...
   FAIL scan: chain 9 bit 2675 of 5346 came out 0, expected 1
   FAIL scan: 6 bits wrong

No layout was rebuilt for this record.

Cause
-----

The wrong bits are the end of the ones and the pattern ``0011``, each taken two bits early, so chain 9 shifted in 2669 cycles instead of 2671. Watching the first zero pass through the chain in the same zero-delay simulation placed the two lost cycles at the clock mux's synchronizers, which the stitch puts in the middle of the chain (elements 397 and 398, and 516 and 517, of chain 9, counting the latches). Their clocks are inverted copies of ``pll_clock`` and ``sys_clock``, so in shift mode they take their data on the falling edge of ``clk_scan``.

==================================================== ========== =====================
element of chain 9                                   clock      first zero seen (ns)
==================================================== ========== =====================
``u_regs/cfg_rdata[31]`` (395)                       cfg        122,620
``scan_lockup_1_1`` (396)                            cfg        122,640
``u_clock_mux/u_sync_pll/stage[0]`` (397)            pll, fall  122,640
``u_clock_mux/u_sync_pll/stage[1]`` (398)            pll, fall  122,680
``scan_lockup_1_2`` (399)                            pll, fall  122,700
``u_readout/ro_data[43]`` (400)                      ro         122,700
==================================================== ========== =====================

A rising-to-falling hop moves the data in half a period, and so does the falling-to-rising hop after it. Each falling segment therefore costs one shift cycle. The lockup latches on these four hops also make the count depend on timing. Each opens on the same ``clk_scan`` edge on which its capturing flip-flop samples it, so the hop becomes a hold race. A zero-delay simulation lets the data through on that edge, while the routed netlist holds it back, because shift-mode hold is met there by small margins, two of them only after the ECO's delay cells. The silicon would then shift chain 9 in 2673 cycles.

================================ ==================== ==================== ===================
hop (shift mode, sign-off SPEF)  gate of the latch    hold, slow (ns)      hold, fast (ns)
================================ ==================== ==================== ===================
``scan_lockup_1_1`` to stage 0   cfg leaf             0.384                0.216
``scan_lockup_1_2`` to ro        ``net14920``         0.450                0.072
``scan_lockup_1_3`` to stage 0   ro leaf              1.603                0.740
``scan_lockup_1_4`` to sys       ``net14916``         0.400                0.120
================================ ==================== ==================== ===================

At the fast corner ``scan_lockup_1_2`` opens at 0.698 ns (``u_clock_mux/u_inv_pll_14920``) and its data reaches ``u_readout/ro_data[43]`` at 1.306 ns behind four ``eco_shift_fast`` delay cells, against a capture clock at 1.277 ns. ``scan_lockup_1_0`` (``clk_core`` to ``clk_cfg``, both rising) is sound, with hold slacks of 5.117 ns into the latch and 19.963 ns out of it at the slow corner.

Fix
---

The top's settings leave the clock mux's synchronizers out of the chains, as its select flip-flops already were, and the domain order drops the two falling-edge domains. Every element of the top's chains then shifts on the rising edge of ``clk_scan``. The change lies in the top's setup alone, so the partition is not built again. The chain check of ``make check-scan`` now traces the clock of every chain element to a test mux and fails on a falling-edge flip-flop or a lockup latch that closes on the falling edge, which the zero-delay simulation cannot see.

========================================== ========================== ===================================
run                                        before                     after
========================================== ========================== ===================================
chain 9 on the sign-off netlists           6 bits wrong               chain check fails on 6 elements
chain 9 stitched again on the placed top   2671 flip-flops, 5 latches 2669 flip-flops, 3 latches, passes
========================================== ========================== ===================================

The second row comes from the stitch of the new settings applied to the top's placed database (``3_3_place_gp.odb``, with the old stitch undone and the four synchronizers put back to plain flip-flops), written as a netlist without clock trees and simulated with the partitions' sign-off netlists. It shows the chains and the shift, not their timing. The new lockup latches (``clk_core`` to ``clk_cfg``, ``clk_cfg`` to ``clk_ro`` and ``clk_ro`` to ``clk_sys``) have not been timed, and shift-mode timing, the clock-tree figures and sign-off wait for the next top build.
