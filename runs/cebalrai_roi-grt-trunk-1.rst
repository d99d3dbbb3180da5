cebalrai_roi, the clock trunk's global route
============================================

The inverter-pair tree stage (run record cebalrai_roi cts 4) reached global route with 0 overflow, but hold repair in its route stage began at -3.847 ns at ``u_sector0/hit_a_valid``. The global route of that tree stage had sent one clk_sys trunk net round two partitions. This record finds which trunk nets leave their box, tries two ways of keeping them in it, and chooses one for the route stage. The work stands on branch ``next``, which is duty-comp with the main line merged in; it is not on the main line until a routed top on it is signed off.

What was run
------------

Each trial is one OpenROAD session on the tree stage's database of branch duty-comp (``4_cts.odb``, unchanged). The session loads the database as the flow does and runs the flow's own hook before global routing (``antennas.tcl``: the 752 diodes beside the partitions, detailed placement and the layer adjustments), pin access and ``global_route`` with the flow's arguments (100 rounds against overflow). The route stage's repairs after global routing were not run. Three probe sessions, which are not part of the repository, then read each result:

- the trunk nets (``*_trunk_*_net``, 117 of them) whose guides reach more than 60 um beyond the box of their pins;
- the slow corner's clock arrivals at the partitions' clock pins, with parasitics estimated from the global route (``estimate_parasitics -global_routing``, the flow's layer RC, no derates);
- ``make check-clock-duty CHECK_ESTIMATE=global_routing`` on the trial with the rule.

The two new trials ran at three threads each, side by side with two detailed routes; the base's global route ran at four threads in its own session.

Trials
------

- **base**: the database as built (the checking session's global route of that record).
- **rule**: every trunk net gets a non-default rule before global routing: the layers' own width and twice their spacing on Metal2 to Metal5 (``create_ndr``, ``setNonDefaultRule``). The global router's published source puts nets with a rule first in its routing order. The trial did not separate whether that order or the wider spacing kept the net in its box.
- **resistance-aware**: no rule. ``global_route -resistance_aware``, which in the same source routes clock nets first and also reorders every other net by its slack.

=================== ============ ============== ========== =================== =================== ==================
trial               trunk nets   extra rounds   runtime    clk_sys pins (ns)   clk_core pins (ns)  overflow, usage
                    off their                   (global
                    box                         route)
=================== ============ ============== ========== =================== =================== ==================
base                1            80             19:17      2.741 to 7.233      2.245 to 2.315      0, 27.74%
rule                0            24             3:19       2.780 to 2.806      2.360 to 2.409      0, 28.08%
resistance-aware    0            80             16:55      2.509 to 2.531      2.045 to 2.111      0, 27.48%
=================== ============ ============== ========== =================== =================== ==================

The base's stray net is ``u_test_mux_sys_root_trunk_67_net``, the clk_sys trunk's centre node. Its pins lie within 1,657 to 2,057 um by 886 to 1,476 um, and its 239 guides reached 1,082 um beyond that box. It feeds the north partitions' clk_sys pins, which then arrived at 7.217 and 7.233 ns against 2.741 to 2.761 ns in the south.

With the rule, ``make check-clock-duty`` on the global-route estimates gives:

.. code-block:: text

   PASS slow: clk_core partition pins -21.0 to -13.6 ps (window -26 to -7), least group root phase 4.306 ns at u_merge/g_link[3].g_entry[1].u_gate_high/u_cell/GCLK (-41.7 ps), odd inversions at 0 of 5503 sinks
   PASS fast: clk_core partition pins -4.1 to -2.2 ps (window -42 to 22), least group root phase 4.334 ns at u_merge/g_link[3].g_entry[1].u_gate_high/u_cell/GCLK (-14.0 ps), odd inversions at 0 of 5503 sinks

Choice
------

The route stage takes the rule (``flow/cebalrai_roi/trunk_rule.tcl``, sourced at the end of the hook before global routing). It keeps every trunk net in its box, and the global route ended in 24 rounds instead of 80, and that step took 3 min 19 s, against 16 to 19 min for the others. It also gives the trunk the wider spacing that the plan's clock distribution asks for. The resistance-aware order also kept the trunk in its box, but it changes the order of every signal net as well and took as long as the base.

With the rule, the pins arrive 0.04 to 0.11 ns later than on the base's south side. That cause was not traced. The ECO's clock matching balances the groups on extracted parasitics in any case.

The route stage with the rule
-----------------------------

The flow's route stage on the same tree stage, with ``trunk_rule.tcl`` in its hook (``make finish-cebalrai_roi`` on the branch, four threads), then gave:

.. code-block:: text

   trunk_rule: clock_trunk rule on 117 trunk nets
   [INFO GRT-0018] Total wirelength: 5362466 um
   [INFO RSZ-0094] Found 38 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.866 |     -832.1 |       -9.8 |     38 | u_router/win_data\[211\]$_DFF_P_/D
       final |       0 |      56 |       17 |      0 |    18 |    +0.0% |    0.003 |     -820.2 |        0.0 |      0 | u_extrap/curv_high\[19\]$_DFF_P_/D
   [INFO RSZ-0046] Found 76 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.166 |  -0.447 | u_readout/u_ram_high/u_ram/A_DIN[3]
       final |       0 |      74 |            0 |    +0.0% |   0.080 |   0.000 | u_hit_relay/sector_a_data[4]$_DFF_P_/SCD

Hold repair now starts from -0.166 ns at an SRAM input, where the stopped run started from -3.847 ns at the partitions' inputs, and it ends at the flow's 0.08 ns margin with 74 buffers.

Not checked
-----------

Detailed routing with the rule had not finished when this record was written. Its effect on the router's last iterations and the extracted trunk delay are not known. The trials read slow-corner estimates only. Hold and setup after the route stage's repairs were not read.
