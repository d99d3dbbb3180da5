cebalrai_roi bench 2: long readout stall
========================================

The bench gained a long readout stall, at the end of ``ring_full`` and alone as ``readout_stall`` (testbench manual, section Long readout stall). In its first form ``ro_ready`` was held low for 240 events at the 1 MHz trigger rate, and the hit streams keep closing events while ``trk_ready`` is low. On the RTL of commit 7e21f46 both runs failed at both levels.

Cause
-----

``roi_slot_ctl`` ended a waiting track as dropped only when the layer's last closed tag was at or after the track's tag under the half-range rule, and released a slot by the same comparison. During the stall the last closed tag ran 128 or more events past the oldest track in the core, so an 8-bit tag named the wrong event. Lines from ``readout_stall`` at 7e21f46:

.. code-block:: text

   BENCH FAIL at 593224.963 ns: hang: 50.0 us after the last event the track link is at event 294 word 0 of 540, trk_ready has been low for 49.5 us, and the next trailer due is event 284's (tag 99), last readout word at 543651.2 ns
   BENCH FAIL at 593224.963 ns: event bd (number 64, trailer at 324638.7 ns), track 89: received none, expected bd44adb780dc7480
   BENCH FAIL 2080 errors in readout_stall

====== ==== ============= ================================
stall  seed events ahead  result on commit 7e21f46
====== ==== ============= ================================
100    2    33            pass, 37 events shown dropped
120    3    56            pass, 59 events shown dropped
180    3    116           pass, 126 events shown dropped
240    1    176           fail, hang, 2,080 errors
240    2    173           fail, hang
300    4    238           fail, hang
====== ==== ============= ================================

Fix
---

Each layer keeps a 32-bit lead, the number of events it has closed past the last event taken from the window queue, moved by the tag steps of its records and of the takes (plan, section Slot ring). Drops and releases are judged from it. The writer's release pointer is held while a layer leads the oldest event in the core by 112 events or more, so every stored slot stays within reach of the 8-bit tags, and the lookup is unchanged.

A first version named events by 12-bit near counts in every slot and reader, with the hold at 1,024 events. It passed the bench at both levels, but added about 30,000 um2 to each partition (Yosys estimate), which would have taken the partition past 55% utilization in a core that cannot grow (its outline is at the die-area goal). The version adopted (f616214) adds 17,287 um2 of placed cells: the partition's placement reads 54.9% utilization (538,844 um2 of 980,619 um2 free), against 53.2% for the same flow on the RTL of 7e21f46, inside the 53% with 2 points of the floorplan check.

A randomized unit test of ``roi_slot_ctl`` alone, against a reference with unbounded event numbers (streams up to about 9,000 events ahead, lost records, skipped events, a ring clear and a core reset), passed 32 seeds. The most a slot was stored ahead of the oldest event in the core was 119 events, within the window of 143 that the tags allow. It is now ``make check-slot-ctl`` in CI (16 seeds), with a copy whose hold is moved to 240 events as the case that must fail: there every seed failed, with slots released before the core had reached their events.

Results
-------

``make bench`` at f616214 with the testbench's stall (d4998d0):

=============== =========================== ===========================
level           before (7e21f46)            after
=============== =========================== ===========================
roi_sector      ``ring_full`` fails (hang)  bench 16 of 16, coverage 3 of 3, mutants 2 of 2 (96.7%)
cebalrai_roi    ``ring_full`` fails (hang)  bench 19 of 19, coverage 3 of 3, mutants 2 of 2 (90.0%)
=============== =========================== ===========================

.. code-block:: text

   [343783.153 ns] readout released after 240 events, hit streams up to 174 events ahead of the track link
   [645283.153 ns] stall: 540 events, 191 shown dropped, 282 found every ring free
   [648771.437 ns] 604 events checked, 604 exact, 197 with drops, 4561 doublets, 604 trailers
   BENCH PASS

On that first bench, mutants of the slot control survived: partition 29 (``base_valid[1]`` stuck at 1) and control 93 and top 106 (``base_valid`` never reset), which matter only when the core takes a track before a layer's first record after a reset, and top 27, the sign bit inverted in the far branch of ``other_closed``, which is used only while a layer is 256 or more events from the track side. The bench then gained a ``clk_core`` reset across events left out of the track link in ``reset_core``, and a 300-event stall in ``ring_full`` in which one layer of three sectors follows the readout while the other runs about 285 events ahead (testbench manual). ``make bench NUM_CORES=4`` at f89e7fc:

=============== ========= ======================== ================== =================
level           bench     coverage (lines, branch) mutants, all       mutants, control
=============== ========= ======================== ================== =================
roi_sector      16 of 16  100%, 99.57%             100% (was 96.7%)   100%
cebalrai_roi    19 of 19  100%, 99.75%             93.3% (was 90.0%)  90% (was 85%)
=============== ========= ======================== ================== =================

Top 27 and 99 are killed by ``ring_full``, and top 106 and partition 29 and 93 by ``reset_core``. The top's survivors 3, 13, 95 and 98 are argued equivalent in the testbench manual.

The protocol models (``make model``) were not rerun and leave out the lead and the hold. The stall lengths that reach the hold at 112 events are covered only by ``ring_full`` and ``readout_stall``.
