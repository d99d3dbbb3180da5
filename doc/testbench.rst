Cebalrai-ROI testbench
======================

``cebalrai_roi_tb`` drives every port of ``cebalrai_roi`` as the link block, the readout framer and slow control would, and judges each event on the readout against its own reference model (``roi_ref_pkg``), which the ``vectors`` run holds to the Python model. The same bench serves both levels. At the partition level ``roi_sector`` is judged as ``dut.u_sector0`` inside the top.

A track may take any configuration that was current between its acceptance on the track link and its trailer, and its doublets must match one of them. Events that a reset can touch are judged as a subset of what the model gives, and every event after the recovery is judged exactly. The watchdog stops a run after 400 us of simulated time, or 20 us after the idle limit of a long readout stall.

Runs
----

==================== ==========================================================================================
run                  content
==================== ==========================================================================================
``workload``         64 events of 32 tracks at full rate, back to back, giving the event rate and the activity
``reduced``          register map, then 26 events at the reduced rate, giving its event rate
``rate_switch``      seven rate switches under paced traffic, trailer-only events around a stop of ``clk_core``,
                     two long stops with ``clk_pll`` halted, and ``rst_sys_n`` inside a stop (see below)
``reset_sys``        ``rst_sys_n`` in mid-traffic, a lost end-of-event word with a whole event lost behind it,
                     a first track of tag 0x00, and a second ``rst_sys_n`` during the reset handshake
                     (see below)
``reset_core``       ``rst_core_n`` in mid-traffic, a short one while close records cross, one while the hit
                     streams pass events that the track link leaves out, a start in which the core takes the
                     first event before any stream's first trailer, ``rst_core_n`` in capture mode,
                     ``rst_core_n`` held across 538 trailers and released among trailers of left-out events,
                     and ``rst_core_n`` behind a long readout stall (see below)
``reset_ro``         ``rst_ro_n`` with words in the readout buffer, then ``rst_ro_n`` inside a stop (see below)
``reset_cfg``        ``rst_cfg_n`` with a read waiting, ``rst_core_n`` with tracks waiting on the link,
                     ``clk_pll`` lost at full rate for 460 events, with the recovery, and ``clk_pll`` lost for
                     300 to 700 events and back by itself before the recovery (see below)
``ring_full``        full slot rings behind a stalled readout, a release in mid-event, slots held by one
                     reader alone, and then a long readout stall (see below)
``readout_stall``    the long readout stall alone, not listed for sign-off because ``ring_full`` carries it
``reset_core_stall`` the core reset behind a long readout stall alone, not listed because ``reset_core``
                     carries it
``reset_core_hold``  ``rst_core_n`` held across 538 trailers alone, not listed because ``reset_core`` carries it
``pll_loss``         the loss of ``clk_pll`` alone, not listed because ``reset_cfg`` carries it
``pll_return``       ``clk_pll`` back by itself alone, not listed because ``reset_cfg`` carries it
``ack_bound``        the four cases of the writers' acknowledge bound alone, not listed because
                     ``reset_sys`` and ``reset_core`` carry them
``corners``          split and empty windows, sector and row ends, full bins, more than eight candidates,
                     unequal loads and a configuration change in flight
``vectors``          the Python model's layer points, window beats and doublets
``random``           random configurations and loads, seeds 1 (full rate) and 2 (reduced rate)
==================== ==========================================================================================

Resets inside a ``clk_core`` stop
---------------------------------

When ``CTRL.rate_full`` is cleared, the clock mux deselects ``clk_pll`` on the third falling ``clk_pll`` edge and selects ``clk_sys`` on the third falling ``clk_sys`` edge after that. The bench asserts its reset one nanosecond after the first falling ``clk_sys`` edge that follows the ``clk_pll`` deselect, so most of the stop remains (61.5 ns in ``rate_switch`` with seed 1). A pulse of 2 to 9 ns and its synchronized release both fit inside the stop, so the core domain sees no edge while the other domain is in reset.

``rate_switch`` holds the hit streams back from the third event of its last block while the track link keeps offering tracks. Every reader then waits for hits, the window queues fill, and ``trk_ready`` stays low. After 40 such cycles the core has taken nothing for a long time, so the port buffer and the track buffer hold exactly the last 18 words taken on the link. The last 16 of them are marked, and ``rst_sys_n`` is pulsed inside the stop. The interface manual says that ``rst_sys_n`` empties the track buffer, so a marked track must give no doublet, and tracks taken after the reset are judged as after any ``rst_sys_n``.

``reset_ro`` stalls the framer for 1.5 us so that the readout buffer holds words, then pulses ``rst_ro_n`` inside the stop. The buffer must come back empty, so the port must offer no word of an event that was already closed on the readout.

Both cases failed on the RTL before commit 21be600. The core side of the track buffer and the write side of the readout buffer then learned of the other side's reset only through a two-stage ``roi_sync`` on ``clk_core``, which misses a reset that starts and ends while ``clk_core`` is stopped. They now use the ready and acknowledge handshake of the partition's slot rings, and both cases pass (run record cebalrai_roi bench 1).

Long stops of ``clk_core``
--------------------------

``rate_switch`` also halts ``clk_pll`` in reduced mode and then sets ``CTRL.rate_full``. The mux deselects ``clk_sys`` and waits for ``clk_pll``, so ``clk_core`` stays low (``STATUS`` reads 0x4) while ten events of four tracks stream in. Every slot ring and close-record buffer holds eight events, so the first eight events must come out exactly, and the ninth and tenth must show a drop. Their tracks wait on the link and are not lost. The stop is made twice with two events between, so that the read pointers of the close-record buffers stand at values 2 apart, modulo 4, when the buffers fill. A read pointer bit that the write side sees wrongly moves the full threshold for only half of the pointer values.

An event lost whole with the track buffer
-----------------------------------------

In ``reset_sys`` a two-track event follows the forty-track event onto the link while the track buffer is full, and ``rst_sys_n`` is asserted one to three cycles after its end-of-event word is taken. The core has taken no word of the event, so it must get no trailer, and every partition must go on from the forty-track event, which the router closes, to the event after the lost one. The bench fails the case if ``trk_ready`` never fell while the two-track event entered the buffer.

A second ``rst_sys_n`` during the reset handshake
-------------------------------------------------

``reset_sys`` ends with four cases in which ``rst_sys_n`` is asserted again while the reset handshake of the track buffer and the slot rings is still answering the first pulse. Before each case the hit streams are held back from the third of ten new events, so the track buffer fills and its last 16 words are marked as in ``rate_switch``. The second pulse always comes after the first has left the ``clk_sys`` reset synchronizer. The streams resume at least 300 ns after the second pulse, and in the long stop only after ``clk_core`` runs again.

================ ============================================= ==================================================
case             first pulse                                   second pulse
================ ============================================= ==================================================
core running     full rate, 3 to 8 ``clk_sys`` cycles          2 to 7 ``clk_sys`` edges after the first ends
long stop        ``clk_pll`` halted after a switch to full     2 to 8 edges after the first ends, and ``clk_pll``
                 rate, 1 to 4 cycles                           runs again 4 to 12 cycles after the second ends
one stop         inside a rate switch's stop, 2 to 9 ns        inside the same stop, 2 to 9 ns
stop, then run   inside a rate switch's stop, 2 to 9 ns        0 to 9 cycles after ``clk_core`` runs again
================ ============================================= ==================================================

A side of the handshake leaves its clear only after a low from the other side that was sampled after its own reset (plan, section Resets). A second pulse therefore starts the handshake again, and the block must behave as after one ``rst_sys_n`` that is asserted with the first pulse and released with the second. The bench holds it to the following:

- ``trk_ready`` stays low from the first pulse until the handshake after the second has gone round, so no word is taken on the link between the pulses. In the long stop it must also stay low until ``clk_pll`` runs again.
- A marked track gives no doublet.
- Both pulses are classified as ``rst_sys_n`` resets. The events that they can touch are judged as subsets, with the drop flags of the sectors that lost hits or slots, and every event after the recovery is judged exactly. At least four such events follow the last case.
- ``TRACKS`` counts the tracks taken since the second pulse.

The bench fails a case if ``trk_ready`` is high at a ``clk_sys`` edge between the two pulses, because the second pulse would then have missed the handshake. On the RTL the cases pass with seeds 1 to 8.

They were seen to fail on two copies of the RTL in which the ``clk_sys`` side takes a stale low as the acknowledge, because its synchronizer of the core side's ready flip-flop resets low. The patch ``tests/cases/roi_trk_in.stale_ack.patch`` does this to ``u_sync_core_state`` in the track buffer, and ``tests/cases/roi_sector.stale_ack.patch`` to ``u_core_state`` in the partition. The bench was built with Verilator as sign-off builds it, on a copy of the RTL with one patch applied, and run with ``+test=reset_sys +seed=1``. With the track buffer patch, ``trk_ready`` rises inside the long stop and between the pulses of the last case, and tracks taken after the resets are lost:

.. code-block:: text

   BENCH FAIL at 63236.439 ns: trk_ready rose while clk_core was stopped after the two rst_sys_n pulses
   BENCH FAIL at 83739.439 ns: trk_ready rose between the two rst_sys_n pulses
   BENCH FAIL at 99618.275 ns: event 14 (number 62, trailer at 66751.0 ns), track c6 (taken after the reset): received none, expected 14630cb80cad8584
   BENCH FAIL 10 errors in reset_sys

With the partition patch, the writers leave their clear inside the long stop while the core keeps its side of the rings, and the two events after the stop lose their doublets (176 errors, the first at event number 62). No other run fails with that patch. ``rate_switch`` passes because its pulse starts 1 ns after the first falling ``clk_sys`` edge of the stop. The ``clk_sys`` side then sets its ready flip-flop on the third rising edge after the pulse, on which ``clk_core`` starts again, so the core still samples the low.

A core reset across events left out on the link
-----------------------------------------------

In ``reset_core`` the streams and the link first drain, and ``rst_core_n`` is then held for 160 ``clk_sys`` cycles. The next 140 events exist only on the hit streams, as trailers alone. The track link leaves them out entirely, so the core takes no word of them and they get no trailer. Every stream sends the first 139 of these trailers during the reset, one a cycle. After the release the link offers 16 events with two tracks a sector while the streams wait. Once the end-of-event word of the first of them has been taken and 1 us more has passed, every stream sends the last left-out trailer and then the 16 events. Every partition has thus taken its first event after the reset before its first close record, and that record lies 140 events past the last record before the reset. The first trailer after the acknowledge is one event before the first event taken.

The slot control keeps each layer's lead through the reset (plan, section Slot ring). The first record after the reset must therefore move the lead on by 140 events from the last record before it, and the first take must move it back by 141 events from the last take before it. The 140 left-out events are within the 160 that the interface manual (section Hit-stream words) allows. The last left-out trailer reaches the writers after their acknowledge and ends their discard, so all 16 events are judged exactly. The bench takes the first trailer after a reset from the left-out trailers as well as from the events.

A start across events left out on the link
------------------------------------------

After the core reset across left-out events, ``reset_core`` makes the same case with a start. The link leaves out 129 to 159 events (drawn). ``rst_sys_n`` and ``rst_core_n`` are asserted in the same instant and held for as many ``clk_sys`` cycles as there are left-out events, plus 20, and each is released on its own up to 100 ns later. Every stream sends all but the last of the left-out trailers while the resets are held, and the writers discard them. As above, the last left-out trailer follows once the first of the 16 events has been taken whole, so every partition takes its first event before its first close record, and that record is one event behind it.

A start clears the leads, and each lead starts again from the first take and the layer's first record once both are present (plan, section Slot ring). Every lead must therefore start at -1. A lead taken from the last record before the start, and then moved on by the tag step of the first record, comes out 256 events too large, because the first event lies more than 128 events past that record. With seed 1 the last trailer before the start is 0x60, the link leaves out 0x61 to 0xEE, and the first event is 0xEF. A lead taken from 0x60 starts at +113 and becomes +255 with the record of 0xEE, where -1 is right. It then holds the writers' release pointers, and every track whose layer-B record has not yet arrived is taken as dropped.

All 16 events are judged exactly. For this case and the core reset above, the bench also waits for their 16 trailers, for at most 20 us after the last readout word, and fails if one is missing or shows a drop.

The case was run with ``+test=reset_core``, built with Verilator as sign-off builds the bench, on the RTL and on a copy of it in which ``base_valid[1]`` of ``roi_slot_ctl`` is set by its reset and by every clock edge, which is the sign-off mutant 29 of the partition.

================================ ===================================================================
RTL                              result with seed 1
================================ ===================================================================
as committed                     BENCH PASS, the 16 trailers out with no drop
``base_valid[1]`` stuck at 1     16 of the 16 trailers show a drop, the capture case after it never
                                 ends, and the watchdog stops the run at 400 us
================================ ===================================================================

.. code-block:: text

   [57106.004 ns] start: 142 events left out from 61, first event ef taken, streams open with trailer ee
   [61743.611 ns] start: 16 of 16 trailers out, 16 showing a drop
   BENCH FAIL at 61743.611 ns: start: 16 of 16 events after the gap show a drop, yet none may be dropped
   BENCH FAIL at 400000.000 ns: watchdog: run still going after 400 us (next readout event 67 of 73)

Seeds 2 to 5 (142 to 154 left-out events) give the same outcome. The RTL passes, and on the copy 10 to 16 of the 16 events show a drop and the run ends on the watchdog.

Capture mode
------------

``reset_core`` ends in capture mode. The bench stops every clock low, raises ``scan_mode`` with ``scan_en`` low, and then drives ``clk_scan`` at 40 ns with every other clock port following it, so that its own processes keep to the one clock inside. An event with a flooded track in each sector keeps the four doublet links busy, and once 40 of its doublets have been read out, ``clk_scan`` is stopped and ``rst_core_n`` is pulsed for 20 ns. The reset synchronizers are bypassed in scan mode, so every core register leaves reset with no edge in between. Six events follow as after any ``rst_core_n``, and the bench then returns to functional clocking. ``design.json`` gives ``clk_scan`` its tester period of 40 ns for this reason.

Slots held by one reader
------------------------

``ring_full`` ends with two cases in sector 2 behind a stalled readout. Flooded tracks in the other three sectors fill the readout buffer. The next event has a flooded track and a track without hits in sector 2. The reader with the track without hits finishes, and the other stalls in layer B with the event's marker already taken. Eight events with noise hits follow, and the last of them has a track and sixteen layer-B hits in the flooded bins of sector 2. The layer-B ring is then full, so that event must show a drop in ``drop_b[2]``, and the flooded event must come out exactly. The second case swaps the two tracks, so that each reader is once the one that stalls.

Long readout stall
------------------

The hit streams have no back-pressure, and no port limits how long the framer may hold ``ro_ready`` low. A long stall therefore lets the streams run far ahead of the track link. ``readout_stall`` runs at full rate with the reset configuration. Events start every microsecond, each with 2 to 6 tracks that have their own hits, and one to three noise hits and a trailer on every stream. The link offers a word whenever ``trk_ready`` is high. ``ro_ready`` is held low for the first 300 events (``+stall_events=N``) and then kept high while 300 more events arrive. The bench takes twelve runs at most, so ``ring_full`` ends with the same stall after its own cases, and ``readout_stall`` runs it alone.

Five streams keep the trigger rate whatever the link does. Layer B of sectors 0 and 3 and layer A of sector 1 follow the readout instead. Such a stream starts an event only once the event six before it has left its slots (see below), so its ring always has a free slot and none of its events may be dropped. These three streams stop six events into the stall, the readers of their sectors wait for them, and ``trk_ready`` falls about 15 events into the stall. With the default stall the other five streams then run about 285 events ahead of the link, and the following streams stay at most 13 events behind it, within the 112 events that the interface manual allows. The seventh event of the stall has a track in every sector, so in sectors 0, 1 and 3 a reader holds its slot in the layer that runs ahead while that ring fills and then drops events. After the stall about 110 events of the following streams start while the other layer of their sector is still 256 or more events ahead of the link. Their slots must be released and taken again although the slot control then judges the other layer's progress from the far part of its lead. Sector 2 keeps both layers far ahead.

Which events a full ring drops depends on when the core releases its slots, which is not seen at the ports, so the reference does not predict the drops. Every event is judged for consistency instead. In a sector whose trailer shows no drop, each track must give exactly the reference doublets, and in a sector with ``drop_a`` or ``drop_b`` it must give none. A drop flag in a sector where no track of the event has a window fails. The rule of the interface manual (section Requests that meet) still fixes the outcome wherever a ring cannot be full. A slot is taken as free again 500 ns after both its event's trailer and the event's last stream trailer in that sector, which covers the close records and the release pointer's crossing. An event that finds fewer than eight earlier events that may still hold one of its rings when its first word arrives on that stream must be stored in that ring, so its trailer must not show that layer's drop. Each of the last 100 events must find all eight rings free in this way, or recovery is not shown. ``HIT_DROPS`` is bounded by the same outcomes. A layer of a sector where no track reads both layers can be dropped without a flag, so its hits only widen the upper bound.

The run is idle once every track and end-of-event word has been taken, every trailer is out and the readout has been quiet for 2 us. If it is not idle 50 us after the last event starts, the run fails with the state of the track link and of the readout. It also fails in these cases:

- no event shows a drop,
- a stall of 200 events or more leaves the streams fewer than 128 events ahead of the link,
- a stall of 300 events or more has fewer than 16 events of the following streams start while the other layer of their sector is 256 or more events ahead of the link,
- the link carries an event 112 or more events past the last trailer of a following stream.

``readout_stall`` with seed 1 gives the following figures for the default and shorter stalls. Even a stall of 60 events fills the rings.

======= ============== ============== ====================================
stall   streams ahead  events showing following events started with the
        of the link    a drop         other layer 256 or more events ahead
======= ============== ============== ====================================
60      47             49             0
120     107            117            0
240     227            259            0
300     287            330            114
======= ============== ============== ====================================

Both levels pass ``ring_full`` with the default stall, which simulates 709 us in about 3 s of processor time. The run record cebalrai_roi bench 2 gives the stall's failure on the RTL before the slot control's lead counts, with the earlier stall of 240 events in which all eight streams kept the trigger rate.

A core reset behind a long readout stall
----------------------------------------

A reset of one domain alone is allowed during traffic, however far the hit streams have run ahead of the track link. ``reset_core_stall`` runs the long readout stall with every stream at the trigger rate and asserts ``rst_core_n`` alone at its end. ``reset_core`` ends with the same case. ``ro_ready`` is held low for 240 events (``+stall_events=N``). ``rst_core_n`` is asserted at a random phase of the ``clk_sys`` cycle in which the stall ends and held for 5 to 8 ``clk_sys`` cycles, and ``ro_ready`` is high from then on while 300 more events arrive. ``+reset_offset=N`` moves the reset N events past the end of the stall, or into it when N is negative.

No stream follows the readout, so the core takes tracks until the readout buffer is full, and the track link stops about 64 events into the stall. At the end of the default stall every stream is then about 175 events past the oldest track word still waiting on the link. The bench takes this distance at the assertion, from the last trailer passed on the slowest stream and the event of the word on offer on the link, and fails the run when it is 127 events or less, because the case would then not be shown. Once the readout runs, the link gains about seven events a microsecond on the streams, so the distance stays above 127 only near the end of a long stall. With the default stall a reset 20 events before its end finds the streams about 155 events ahead, and one 10 events after it about 107.

The reset clears the core, the slot rings and the readout buffer, while the link still holds the tracks of about 175 events whose hits are gone. The events are judged as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - required outcome
   * - tracks taken before the reset
     - As after any ``rst_core_n``. The doublets are a subset of the reference, and the trailer can be lost.
   * - tracks taken after the reset, hits on a stream before its release
     - No doublet in that sector, and the trailer shows ``drop_a`` or ``drop_b`` there.
   * - hits after the writers' acknowledge
     - Stored or dropped as the rings allow. In a sector whose trailer shows no drop each track gives exactly the reference doublets, and in a sector with a drop it gives none.

The ring rule of the long readout stall applies as well, so an event whose ring had a free slot when its first word arrived must be stored. An event that lost its trailer to the reset holds no slot after it. An event of the link's backlog counts as holding one until its trailer is out, which covers the writers' hold while a stream is 112 or more events ahead of the core. Events that the writers can still discard after the reset are left out of the rule. The run goes on until the block is idle, and every event is checked. The checks of the long stall on drops and recovery apply, including the last 100 events finding every ring free, and those on the streams that follow the readout do not. The rule of the writers' hold (see the next section) applies too. With seeds 1 to 6 and the reset at or 20 events before the end of the stall, 5 to 9 events open under it.

On the RTL at commit 849ab1f the case fails. The slot control then started each lead again from the 8-bit distance between the first take and the first close record after a core reset, which cannot show a distance over 127 events. Tracks taken after the reset come out with no doublet and no drop flag, the events after the acknowledge come out with count 0 and no drop flag although their own hits give doublets, and from event 284 on no trailer comes out. With seed 1:

.. code-block:: text

   [244289.428 ns] rst_core_n with every stream past event 239 and the track link at event 64 word 1, 175 events apart
   BENCH FAIL at 593265.205 ns: hang: 50.0 us after the last event the track link is at event 293 word 5 of 540, trk_ready has been low for 50.4 us, and the next trailer due is event 284's (tag 7a), last readout word at 543682.3 ns
   BENCH FAIL at 593265.205 ns: event 9e (number 64, trailer at 324669.8 ns), track a0 (taken after the reset) (its hits in sector 1 were lost, yet trailer 9e80000000000000 shows no drop there): received none, expected none
   BENCH FAIL 2091 errors in reset_core_stall

``+list_events`` shows the events after the acknowledge, from event 242 (trailer ``5080000000000000``) to event 283, each with count 0 and no drop flag. At commit 6622d87 the slot control keeps each lead through a reset of one domain alone, and the case passes. Event 64 then ends with trailer ``9e80001100000000`` (``drop_a`` and ``drop_b`` in sector 1). Events 242 to 249 and 258 to 263 show drops, the other 28 events up to 283 give their doublets, and 274 of the 540 events find every ring free.

``reset_core_stall`` was run with this bench on the RTL of both commits, with seeds 1 to 4, stalls of 200, 240 and 300 events and resets 20 and 10 events before, at and 10 events after the end of the stall. The 33 runs in which the streams were more than 127 events ahead all fail at 849ab1f and pass at 6622d87. The other 15 stop at the bench's own check of the distance on both, and at 6622d87 fail on nothing else. One of them, at exactly 127 events, shows the fault at 849ab1f as well (1,303 errors).

Long stops of ``clk_core`` across many trailers
------------------------------------------------

``clk_sys`` keeps running while ``clk_core`` is stopped, so the hit streams go on while the slot control takes no close record. Two cases stop ``clk_core`` for hundreds of trailers. ``pll_loss`` stops ``clk_pll`` at full rate and is carried by ``reset_cfg``. ``reset_core_hold`` holds ``rst_core_n`` alone and is carried by ``reset_core``, ahead of its core reset behind a long readout stall. Both use the traffic of the long readout stall with every stream at the trigger rate and ``ro_ready`` always high, and the reset configuration. Ten events run first. The stop then lasts until every stream has passed ``+stop_events=N`` trailers, 460 for ``pll_loss`` and 538 for ``reset_core_hold`` by default, and 300 more events follow.

In ``pll_loss`` ``clk_pll`` stops low at a random phase. ``trk_ready`` falls about three events later, and the rings and close-record buffers fill. The block is then recovered as the integration manual gives it (section Rate switch). ``rst_core_n`` is asserted, ``rst_cfg_n`` follows 20 to 100 ns later, and about 2 us later ``rst_cfg_n`` is released and then ``rst_core_n``, 20 to 200 ns after it. ``clk_core`` then runs from ``clk_sys``, and ``clk_pll`` stays stopped to the end of the run. In ``reset_core_hold`` ``rst_core_n`` is held for 538 us, and ``clk_core`` then runs again at full rate.

In ``reset_core_hold`` the link then leaves out 64 events, whose trailers every stream sends alone, one a ``clk_sys`` cycle. They start once every stream has closed the last held event, and ``rst_core_n`` is released 600 to 800 ns after that event started, so that they run from before the release to past the writers' latest acknowledge. The run fails if they do not cover both. The trailers reach the writers while their count of lost records is still on its way to the core, so the case fails if a record overtakes the count or a slot is stored from a record written before the clear.

Events are judged as after any ``rst_core_n``. Tracks taken after the reset of an event whose hits passed a stream before the release give no doublet in that sector, and the trailer shows the drop there. Events whose first word arrives after the writers' acknowledge are judged exactly. They are stored or dropped as the ring rule of the long readout stall and the writers' hold allow, and no track may read the hits of another event.

The writers' hold is judged from the events that the core can have taken. For each stream the bench counts the events whose trailer passed it at least 500 ns earlier, which the slot control has certainly counted. The core can have taken no event past the one on offer on the track link, and a reader's event lies at or before the last take. The hold is therefore certain while the count lies 114 or more events past that event, which is two more than the interface manual's 112 to allow for a count taken one way or the other. A clear of the rings (the release of ``rst_core_n``, or the assertion of ``rst_sys_n`` without a start) judges the hold afresh. When it is certain at the clear and at every ``clk_sys`` edge from then until an event's first word on the stream, the event must be dropped in that layer, and its trailer must show ``drop_a`` or ``drop_b`` in that sector wherever a track of the event reads both layers. Events that the writers can still discard after a reset are left out of this rule.

The run is idle once every word is taken, every trailer is out and the readout has been quiet for 2 us. It fails when it is not idle 50 us after the last event starts, when no event opens under the hold after the clear, or when one of the last 100 events may have found a ring full.

=================== ============================ ===============================================================
case, seeds 1 to 5  RTL at 6622d87               RTL at 9c534dc
=================== ============================ ===============================================================
``pll_loss``        fails 5 of 5                 passes 5 of 5, 97 to 100 events held after the clear, 577 to
                                                 579 of 770 events show a drop
``reset_core_hold`` fails 5 of 5                 passes 5 of 5, 58 to 60 events held after the clear, 605 to
                                                 607 of 848 events show a drop
=================== ============================ ===============================================================

At 6622d87 every lead comes out short by a multiple of 256 after the stop, because it is moved on by the 8-bit tag step of the first record after the clear. Both cases end with the block stopped, ``trk_ready`` low and track words waiting on the link. Tracks of events whose hits were lost come out with no doublet and no drop flag before that. With seed 1:

.. code-block:: text

   [473410.855 ns] 460 trailers on every stream since clk_pll stopped, the track link at event 13
   BENCH FAIL at 823266.705 ns: hang: 50.0 us after the last event the track link is at event 525 word 1 of 770, trk_ready has been low for 49.1 us, and the next trailer due is event 514's (tag b4), last readout word at 773987.3 ns
   BENCH FAIL at 823266.705 ns: event a5 (number 243, trailer at 528537.3 ns), track fc (taken after the reset) (its hits in sector 0 were lost, yet trailer a580000000000000 shows no drop there): received none, expected none

A shorter stop shows the hold at the clear. With ``+stop_events=150`` ``pll_loss`` fails at 6622d87 with 32 errors, from event 164 on, because the first events after the clear are stored although the hold was certain. The first error reads as follows.

.. code-block:: text

   BENCH FAIL at 466216.705 ns: event 56 (number 164, trailer at 200712.3 ns): trailer 5680010000000000 shows no drop in layer A of sector 1, yet that layer had closed 114 or more events past the track link from the clear of the rings to the event's first word

With 200 and 240 the case passes at 6622d87. At 9c534dc the writers count the trailers that pass while ``clk_core`` is stopped or in reset and hand the counts over during the ring clear, and both cases pass. Their runs simulate about 800 us each, in 3 to 5 s.

With seeds 1 to 5 the trailers start 500 to 635 ns before the release and end 940 to 1,075 ns after it, and ``reset_core_hold`` passes 5 of 5 on the RTL at 96b51a1 (59 to 61 events held after the clear, 605 to 607 of 848 events show a drop). On a copy in which the writers' clear no longer marks the close-record buffers full (partition mutant 109 below) it fails 5 of 5, each with a hang 50 us after the last event. With seed 1:

.. code-block:: text

   BENCH FAIL at 901254.250 ns: hang: 50.0 us after the last event the track link is at event 411 word 1 of 848, trk_ready has been low for 49.4 us, and the next trailer due is event 400's (tag dc), last readout word at 851649.7 ns
   BENCH FAIL at 901254.250 ns: event 91 (number 69, trailer at 559724.7 ns), track 1f (taken after the reset) (its hits in sector 1 were lost, yet trailer 9180000000000000 shows no drop there): received none, expected none
   BENCH FAIL 2699 errors in reset_core_hold

A clk_pll that comes back by itself
-----------------------------------

``pll_return`` follows ``pll_loss`` in ``reset_cfg``, with the same traffic and the reset configuration at full rate. ``clk_pll`` stops low about ten events in, and the streams go on for 300 to 700 trailers, drawn from the seed. ``clk_pll`` then starts again at 115 MHz with ``CTRL.rate_full`` still set, so ``clk_core`` runs from it again. ``ro_ready`` is held low from then until after the recovery, and nothing the core makes in that time is judged, since the documents give no outcome for it. The recovery of the integration manual (section Rate switch) comes 2 to 5 us later: ``rst_core_n`` is asserted, ``rst_cfg_n`` inside it, and ``rst_cfg_n`` is released first. ``ro_ready`` is then high, at least 300 events follow, and the run goes on until the block is idle. Every event after the recovery is judged by the rules of the long stops above, the writers' hold included, and the run fails if fewer than 300 events follow. With seed 1, ``clk_pll`` is back after 531 trailers, and 307 events follow the recovery.

The writers' acknowledge bound
------------------------------

The bench counts the writers' latest acknowledge as seven ``clk_sys`` cycles and six ``clk_core`` cycles after both resets have ended and ``clk_core`` runs (interface manual, section Resets), with the periods in use after the release: 227.17 ns at full rate and 325 ns at reduced rate. When ``clk_core`` waits for ``clk_pll`` the bound counts from its return and four periods of each source, and a rate switch that can stop ``clk_core`` in the window adds its stop. A trailer counts from the ``clk_sys`` edge that transfers it. ``reset_sys`` carries a ``rst_sys_n`` pulse at full and at reduced rate, and ``reset_core`` a ``rst_core_n`` pulse at each rate. Each release is placed so that a trailer of an event that the link leaves out reaches every stream 3 ns after the bound, and the next event, with hits on every stream and tracks on the link, must come out exactly.

Surviving mutants
-----------------

The table gives the survivors of the sign-off draw at each level and some of the mutants that the special cases above kill. The partition's mutants are judged inside the top, where the mutated ``roi_sector`` stands in all four partitions, so they are killed only by effects at the top's ports. The draw changes with the RTL. The survivors carry the numbers of the current draw, and the killed mutants those of the draw in which the named case first killed them. ``make bench`` (``signoff run --only lock,design,bench,coverage,mutants`` at both levels) at f1bc6f9 catches 29 of 30 at the partition (19 of 20 in control logic, survivor 98) and 26 of 30 at the top (18 of 20 in control logic). The top's survivors 14, 27, 95 and 98 are the mutants 14, 5, 94 and 97 of the draw at 9b258b3, which the rows below argue equivalent.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - level
     - number
     - mutant
     - verdict and reason
   * - top
     - 27
     - ``u_sector3.u_slot_ctl.occupied`` never reset
     - Equivalent, also in scan mode, see below.
   * - top
     - 14
     - ``u_test_mux_core.func_select`` stuck at 1
     - Equivalent. The mutant passes ``mux_clock`` in shift mode as well, but there both mux sources are ``clk_scan`` through their own test muxes, so ``mux_clock`` is either ``clk_scan`` or low and the output is ``clk_scan`` in both cases.
   * - top
     - 27
     - sign bit of the other layer's lead inverted in the far branch of ``other_closed``, layer B of ``u_sector0``
     - Killed by ``ring_full``, in its long readout stall. Layer A of sector 0 runs 256 or more events ahead while layer B follows the readout, so layer B releases no slot, its ring fills and its events are dropped although the ring had free slots.
   * - top
     - 91
     - ``reader_tag[r] == oldest_tag`` stuck at 0 in ``oldest_held``, layer B of ``u_sector2``
     - Killed by ``ring_full``, in its second held-slot case. The slot under the stalled reader is released and taken by a later event, and the flooded event comes out with wrong doublets.
   * - top
     - 95
     - ``u_sector0`` ``u_reader.read_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Survives the capture case.
   * - top
     - 98
     - ``u_sector0`` ``u_writer_b.word_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Survives the capture case.
   * - top
     - 99
     - ``record_stored`` stuck at 1 as the write enable of ``slot_tag``, layer A of ``u_sector3``
     - Killed by ``ring_full``, in its long readout stall. A dropped event's record overwrites the tag of the oldest slot once the ring is full. The reader that waits on that slot for layer B then finds no slot, and an event that was stored shows ``drop_a``.
   * - top
     - 107
     - ``8'(x - t) < 128`` stuck at 0 in the ``jump`` of ``u_sector0.u_doublet_out``
     - Killed by ``reset_sys``. The partition sends a marker for the event that was lost whole and then runs one event behind the other partitions, so the readout carries words of events that are already closed.
   * - partition
     - 98
     - ``count_byte[1]`` stuck at 0 in its increment, layer A of ``roi_slot_ctl``
     - Survives. It misplaces only the fourth byte of a count of trailers without a record, which needs a ``clk_core`` stop across 2^24 trailers (16.8 s at the trigger rate, with the track link carrying every one of those events afterwards), beyond any bench run. The slot control's unit test (``make check-slot-ctl``) has such a stop and fails on a copy with this mutant, 4 of 4 seeds.
   * - partition
     - 9
     - ``u_close_a`` read pointer synchronizer stage stuck at 1
     - Killed by ``rate_switch``. In the second long stop the write side sees the buffer full with seven records, and the eighth event is dropped.
   * - partition
     - 29
     - ``base_valid[1]`` stuck at 1
     - Killed by ``reset_core``, in the start across events left out on the link (see above). Each layer-B lead is started from the last record before the start and comes out 256 events too large, so the events after the start are dropped. The draw on the RTL of 6622d87 with the bench before the start case left it as the only survivor (run record roi_sector route 10).
   * - partition
     - 109
     - ``sys_open`` stuck at 1 in ``~sys_open``, the logic of ``sys_ring_clear``
     - Killed by ``reset_core``, in the core reset held across 538 trailers (see above), which ends on the watchdog. As Yosys reads the RTL, the writers take their clear from ``sys_open`` itself, and only ``close_full`` still sees the inverter, so the writers discard as they should but write close records during their clear. A record written before the slot control has drained the buffer changes nothing, and none of the earlier cases had a trailer arrive between that drain and the hand-over after more than 256 unrecorded trailers. Tying ``sys_ring_clear`` low in the RTL is a stronger fault, which ``reset_core`` and ``reset_cfg`` already kill.
   * - partition
     - 103
     - ``u_doublet_out.dbl_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Killed by ``reset_core`` in capture mode, where the merge takes a stale beat as a word.


A register without its reset keeps its old value while its domain's reset is asserted and takes its input on each clock edge instead. ``rst_core_n`` clears the clock mux, so ``clk_core`` has no edge while the reset is asserted. Afterwards the reset synchronizer holds the domain in reset for two more ``clk_core`` edges. At the first of these, ``read_valid`` loads the arbiter grant (zero, since no reader requests in reset) and ``dbl_valid`` loads zero (its inputs are all reset registers). The top's own port registers release on the same edge as the partition's, because both synchronizers see the same reset and clock, so none of them samples the stale value. ``clk_sys`` keeps running through ``rst_sys_n``, and ``word_valid`` loads the relay's valid, which is in reset, at the first edge. In scan mode the synchronizers are bypassed, so a reset pulse without a ``clk_scan`` edge leaves the stale value in place at the release. A stale ``dbl_valid`` then puts a word into the merge, a stale ``read_valid`` passes the last word read to an idle matcher, and a stale ``word_valid`` can add one hit to ``HIT_DROPS``. The capture case catches the first, given that a link is busy when ``clk_scan`` stops, which the flooded tracks make likely but not certain. ``occupied`` is different, because the slot ring clear is high whenever the core side leaves reset (``core_ring_ready`` is reset low), so ``occupied`` loads zero at the first edge in every mode, and in that cycle the same clear holds the release pointer and no reader is looking up a slot.

In the capture case of ``reset_core``, a stale ``read_valid`` of reader 1 in ``u_sector0`` is only set when the pulse falls on a granted read, and even then its word reaches an idle matcher, which gives a doublet only when the word pairs with the previous track's candidates. A stale ``word_valid`` needs ``rst_sys_n`` in capture mode and changes nothing but ``HIT_DROPS``, which the bench bounds after a reset but cannot count exactly. Neither is killed by a check at the ports that does not depend on the phase of the pulse.
