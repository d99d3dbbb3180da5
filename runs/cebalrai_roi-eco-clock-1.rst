cebalrai_roi, ECO clock matching with inverter pairs
=====================================================

The ECO script of this run is on branch ``candidate`` (and ``duty-comp``), not on the main line, whose ECO still matches the buffer trunk that it builds. No routed top with the inverter-pair trunk existed yet, so the ECO's clock sessions were run on the global route of the tree stage's database (``5_1_grt.odb`` of the current top), with parasitics estimated from that global route and written as SPEF in a session of its own. The figures are estimates, not extraction, and neither the ECO's routing session nor sign-off was run.

Cause
-----

The ECO's clock matching was written for the buffer trunk. On the inverter-pair trunk it stepped over every inverter, so it never took a matching pair out. It matched with ``sg13g2_buf_2`` and ``sg13g2_buf_16`` stages, which lengthen the high phase by about 4 ps each. For a partition it put them on the ``A`` pin of the ``sg13g2_inv_16``, that is between the two inverters of the pin driver, one partition at a time. It matched at the slow corner alone, while a trunk stage, a pair and a partition's tree scale differently between the corners.

Fix
---

``eco_clock.tcl`` adds and takes out whole ``sg13g2_inv_2`` pairs at the far end of a group's chain, ahead of its buffer, the ``sg13g2_inv_8`` of a partition's pin driver or a clock gate's ``CLK`` pin. The four partitions of a clock take one change together. The stage runs three sessions of one corner each: the groups are measured at fast, the edits are decided at slow, and a last fast session replays the edits and checks them. A change is asked for at slow beyond the 0.04 ns tolerance and is cut back if it would widen the clock's span of group means at fast beyond 0.45 ns (derived in the plan, under Clock distribution). Each edit and each session checks that every sink takes an even number of inversions from its root, and a session stops without output if one does not, or if its parasitics or the fast figures are missing.

Changes are judged by the delays of the routed pairs of the tree stage. In the sessions' own timing a new pair has no parasitics and its driving net loses the load of the new pin, so an added pair read 0.051 ns at slow against 0.083 ns on placement estimates. That is why the sessions' own figures after the edits differ from the expected ones below.

Results
-------

With the global-route estimates the slow session printed, among others:

.. code-block:: text

   eco: target common 2.831 ns at slow
   eco: u_test_mux_core_root partitions +2 pairs, agreed, fast span 0.207 then 0.207 ns; slow error -0.169 ns, -0.006 expected
   eco: u_test_mux_core_root_north_3_buffer +2 pairs, slow won, fast span 0.207 then 0.240 ns; slow error -0.177 ns, +0.045 expected
   eco: u_test_mux_ro_root_west_1_buffer -2 pairs, slow won, fast span 0.075 then 0.159 ns; slow error +0.194 ns, +0.000 expected
   eco: 59 pairs added and 7 taken out in 54 groups

21 of the 54 groups are clock gates of the ``u_merge`` gates groups. No change was cut back at fast, since no clock's span came near 0.45 ns.

============ =============== ============== =============== ============== ===================
clock        slow before     slow expected  fast before     fast expected  fast, check session
============ =============== ============== =============== ============== ===================
clk_core     0.319 ns        0.104 ns       0.189 ns        0.240 ns       0.186 ns
clk_sys      0.337 ns        0.118 ns       0.138 ns        0.234 ns       0.192 ns
clk_ro       0.194 ns        0.074 ns       0.075 ns        0.159 ns       0.161 ns
clk_cfg      0.027 ns        0.027 ns       0.046 ns        0.046 ns       0.046 ns
============ =============== ============== =============== ============== ===================

The figures are the spans of the group means of each clock, partitions included with their insertion. Matching at slow widens the fast span, as the design review's finding D9 foresaw. On placement estimates instead, the stage added 11 pairs and took out 2, and the clk_core span stayed at 0.325 ns at fast.

Two cases under ``tests/cases`` were replayed through ``ECO_REPLAY`` in all three sessions. In the first (``eco_clock_early_late.tcl``), three pairs were taken from ``u_test_mux_core_root_west_1``, three added to ``u_test_mux_core_root_north_2`` and two taken from each clk_sys partition. The stage gave west_1 two pairs back (slow error -0.263 ns, +0.027 ns expected), took one from north_2, which the clean run had given two, and gave the four clk_sys partitions four each. The clk_core span went from 0.378 ns to 0.103 ns expected at slow. In the second (``eco_clock_odd_inversion.tcl``), one inverter of a pair ahead of ``u_test_mux_core_root_north_1`` was bypassed, and the first session and the slow session both stopped without output:

.. code-block:: text

   Error: eco_clock.tcl, 198 eco: 22 sinks of u_test_mux_core_root take an odd number of inversions, the first u_trk_in/track_cot\[0\]$_DFFE_PP_/CLK

A third case (``eco_clock_wide_span.tcl``) adds sixteen pairs ahead of ``u_test_mux_core_root_north_0`` after the clean run's edits, in the check session only. The check read a clk_core span of 0.659 ns at fast against 0.189 ns before and stopped without output:

.. code-block:: text

   Error: eco_clock.tcl, 684 eco: the edits widen the fast span of clk_core beyond 0.45 ns

The edits of the clean run were replayed in the fast shift-mode hold session (``eco_shift.tcl``, which then added 14 delay cells) and in a session that takes ``eco.tcl``'s steps up to legalization. The 59 pairs were legalized within 35.9 um and kept, with their supplies connected.

Not checked
-----------

The incremental route of the new pairs, the extraction after it and sign-off were not run. The fast span budget never cut back a change of the slow session here, and only the third case tested it. The high phase at the partition pins after the ECO (the review's finding D4) has no check yet, and the rate-switch netlist run was not repeated.
