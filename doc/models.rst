Protocol models
===============

Two Murphi models check the ordering rules of the partition before its RTL is written. The slot ring model covers the messages between the two hit writers on ``clk_sys`` and ``roi_slot_ctl`` and the readers on ``clk_core``. The reader pipeline model covers the readers, the bank arbiters, the matchers and ``roi_doublet_out`` cycle by cycle. Both are checked by ``make model`` with rumur, whose generated C is compiled with ``-O2 -mcx16``. The target runs outside CI and fails when a model fails, when a property is violated, or when a cover is never reached. Every run uses four threads.

The slot ring model runs twice and the reader pipeline model twice, with the constants given below. Besides these, ``make model`` builds six variants, each of which sets one constant back to an earlier rule of the plan. Each variant must fail with the property named in the findings below, so the models keep showing why each rule was adopted.

Slot ring model
---------------

The model contains, for each layer, a hit stream, its writer, the slot contents, the close-record FIFO and the release pointer seen late on ``clk_sys``, and in the core the ring state of ``roi_slot_ctl``, the end-of-event tag, the window queue and two readers that hold tracks. A core rule is one ``clk_core`` cycle. In it, each layer may or may not see its next close record, each reading track may or may not finish, and every lookup and release that the plan gives then takes place. A track waits until the outcome of its event is known in both layers. The streams, the track link, the release pointer crossing and the resets are separate rules, so every crossing is a delay of any length that keeps order. Tracks and markers arrive in tag order.

In the first run, each path starts with resets either disabled or allowed. When allowed, one reset of ``clk_sys`` or of ``clk_core`` alone happens at any point in mid-traffic. A ``clk_sys`` reset also loses the track words still in the track buffer, and a ``clk_core`` reset loses the window queue, the readers and the end-of-event tag. In this run a stream holds its trailer while the close-record FIFO is full. The second run has no resets, one reader and streams at most one event behind the track link, and a trailer that finds the FIFO full loses its record, as the plan gives.

===================== ============ ============ ==============================================
quantity              design       model        note
===================== ============ ============ ==============================================
slots a layer         8            2            pointers of 4 and 2 bits
close-record FIFO     8            1
window queue          24 beats     1 word
readers               2 or 3       2            one in the second run
tags                  256          16           held relative to the track link
===================== ============ ============ ==============================================

Two reductions keep the model small without losing states that matter. Tags are stored relative to the track link, so an end-of-event word moves every other tag back by one, and comparisons still wrap around 16. The ring is renumbered after every release, so the release pointer stays at 0. The environment keeps the hit streams at most two events ahead of the track link, or further while a track waits, and two behind it (one in the second run). No link runs more than three events past the oldest event that the partition holds or has yet to see closed. A stream passes at most one trailer while a reset crosses between the domains, and may pass these bounds by one event when a track waits for its next close record. The track link accepts nothing while a reset crosses, as ``trk_ready`` is low.

=================================================== ==================================================================================
property                                            meaning
=================================================== ==================================================================================
release pointer passes a fill position              outside a reset, no release pointer passes the writer's fill position or the core's own count
slot written while stored                           a writer opens only a free slot, never one that the core still counts as stored
track reads another event's slot                    while a track reads, both of its slots hold its own event and neither is being written
stored event found dropped                          a track is ended as dropped only when no slot holds or is filling its event
event found dropped before it arrived               a track is ended as dropped only after the writer has passed its event
slot released before its last track                 a slot is released only after every track of its event has left the link and the queue
stored slots out of tag order                       the stored slots of a ring are in tag order, so events complete in order
close records out of order                          close records arrive in tag order
stored record with a full ring                      a message that the slot control does not expect
tags in use span half the tag space                 every tag in use lies in one half of the tag space, so the modular comparison is sound
every track can finish                              all readers can become idle from every state (liveness)
every slot can be released                          both rings can become empty from every state (liveness)
=================================================== ==================================================================================

Rumur's liveness means that the goal can be reached from every state, with the streams still delivering events. A state in which only the pre-reset part of a path could reach the goal through a reset also exists in the paths with resets disabled, where no reset is possible. Stuttering deadlock detection is on. The covers confirm that a full ring drops an event, that a track meets an event dropped in one layer only, that a track reads both slots and finishes, that ``rst_sys_n`` comes while a track reads, that ``rst_core_n`` loses an end-of-event word, that a later track ends an event whose marker was lost, and that a close record is lost to a full FIFO. Each cover of a case that a run leaves out holds trivially in that run.

The model leaves out the hits' positions, the count table and ``bin_full``, tracks with ``empty_b`` set, split tracks, the doublets and markers after the readers, ``rst_ro_n`` and ``rst_cfg_n``, two resets in one run, and a record lost while a reset crosses.

Reader pipeline model
---------------------

The model contains two readers, each with its request register, the word in the SRAM read, the candidate register, the candidate count, the matcher queue and the output FIFO with its end entries, the four bank arbiters with their round-robin pointers, the window queue handing tracks to the lowest free reader and markers to ``roi_doublet_out``, and ``roi_doublet_out`` with its marker queue. One rule is one ``clk_core`` cycle, and every decision is taken from the state at the start of the cycle. A reader takes a track in cycle 7 and loads its request register, the arbiter grants in cycle 8, the word is read in cycle 9 and compared in cycle 10, as in the pipeline table of the plan (Pipeline and rate). An empty bin costs one cycle in the request register. A reader stops requesting layer-B words while its matcher has fewer than three free entries, counting a layer-B hit in the candidate register. ``dbl_ready`` is free in every cycle, and ``roi_doublet_out`` takes an end entry without the link.

A track reads one layer-A bin and then two layer-B bins on alternate banks, the first of which may be empty. The banks and the empty bin are chosen when the track arrives, which is at any cycle. Every layer-A hit becomes a candidate and every layer-B hit matches every candidate, which is the worst case for the queues. The workload is two events of two tracks each, so the model ends when both markers have left, and deadlock is checked as the liveness property that the workload can always complete.

===================== ============ ============ ==============================================
quantity              design       model        note
===================== ============ ============ ==============================================
readers               2 or 3       2            a second run has one reader
hits a bin            8            1 (A), 2 (B) 2 (A) in the one-reader run
candidates            8            1            2 in the one-reader run
matcher queue         4            4            one entry for each tested layer-B hit
output FIFO           4            1            2 in the one-reader run
marker queue          not given    1            2 in the one-reader run
doublet link          2 beats      1 word
===================== ============ ============ ==============================================

=================================================== ==================================================================================
property                                            meaning
=================================================== ==================================================================================
two grants on one bank                              an arbiter grants at most one reader a cycle
two words in one cycle to one reader                no reader is granted on two banks in one cycle
word read twice or lost                             every word of a track reaches the comparison exactly once, in order
matcher queue overflow                              no matcher queue entry is written while the queue is full
output fifo overflow                                no doublet enters a full output FIFO
marker sent before a doublet of its event           a marker leaves only after every doublet of its event
doublet after the marker of its event               no output FIFO holds a doublet of an event whose marker has left
output fifo out of event order                      each output FIFO holds its events in order
the workload can complete                           both markers can leave from every state (liveness)
=================================================== ==================================================================================

The covers confirm that both readers request one bank in the same cycle, that a reader stalls on its matcher, that a matcher queue fills, and that a reader starts the next event before the marker of the last one leaves.

The model leaves out the slot lookup (every slot is found at once), dropped tracks and tracks with ``empty_b`` set, a track whose last hit gives no match, the window positions and slopes, windows wider than those above, three readers, events that end without a marker, and ``roi_merge``.

Findings
--------

Each of the following was a counterexample against the plan as first written. Each rule in the second column is now in the models, and the variant in the third column is built from the model with that rule taken out again.

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - case
     - rule adopted
     - variant, failure
   * - Event 0 is stored in slot 0 of layer A. ``rst_sys_n`` resets the writers while ``clk_core`` is paused by a rate switch. The trailer of event 1 ends the discard and the first hit of event 2 opens slot 0, which the core still counts as event 0, and a track of event 0 can still be reading it. With ``rst_core_n`` alone, the slot control clears its ring and then takes a close record that a writer sent before it saw the reset, so it counts a slot that the writer will fill again.
     - After a reset of either domain, the side that was reset uses none of the slot ring crossing until the other side has cleared its own side and acknowledged. Until then the writers discard every word and send no close record, and the slot control takes no close record.
     - ``reset_handshake``, slot written while stored
   * - The closed tag of layer A crosses before its fill pointer, so a waiting track finds no slot, sees event 0 closed and ends it as dropped.
     - The tag and outcome of an event cross together as one close record through the FIFO.
     - ``close_fifo``, stored event found dropped
   * - ``rst_sys_n`` clears the last closed tag to 0, and a track of event 0 that waits for its hits is ended as dropped.
     - Each last closed tag and the end-of-event tag have a valid bit, cleared by reset. A comparison with an invalid tag is false.
     - ``tag_valid_bits``, event found dropped before it arrived
   * - A reader loads its next layer-B request while its matcher has one entry and three free. The decision is taken a cycle before the grant, so four hits are then in flight and the fifth entry overflows.
     - The stall counts a layer-B hit that has been read but whose match is not yet queued, as the plan now gives. The model counts the hit in the candidate register.
     - ``stall_counts_read_word``, matcher queue overflow
   * - One layer-B hit matches two candidates and takes two entries, so three hits in flight overflow the queue.
     - The matcher queue holds one entry for each tested layer-B hit, with its match mask, and the doublets of the head entry leave one a cycle in candidate order, followed by the end entry when the hit is the track's last.
     - ``matcher_entry_per_hit``, matcher queue overflow
   * - A reader's last request is granted and the reader no longer counts as holding the event, so the marker leaves while the last two hits are still in the pipeline.
     - A reader holds a track from the cycle it takes it until the end entry of the track has entered its output FIFO.
     - ``hold_until_drained``, marker sent before a doublet of its event

A lost close record is safe only if the writer gives the slot of a stored event back without moving its fill position, since the slot control would otherwise count one slot too few from then on. A track whose event lost its record waits until a later record of that layer arrives, so it ends only when that stream closes another event. The model compares tags modulo 16 and keeps every tag in use within half that space. The RTL compares slot, reader and take tags modulo 256 within a window that a hold of the writers' release pointers keeps short, and judges whether a layer has closed an event from a 32-bit lead of that layer over the track side (the plan, section Slot ring). The lead is kept through a reset of either domain alone and cleared only by a start. The slot control takes close records during a ring clear as well, into the lead and without storing slots, and flagged entries bring the writer's count of the trailers that found the FIFO full. The model leaves out the lead, the hold, the records taken during a clear and the counts, so it checks no stream far ahead of the track link, and no core reset or stop with the streams far ahead. The slot control's unit test (``make check-slot-ctl``) covers both against a reference with unbounded event numbers.

State of the RTL
----------------

The rules above were taken into the plan, and the RTL has each of them: the close-record FIFO, valid bits on the last closed tags and the end-of-event tag, one matcher entry for each tested layer-B hit, the end entry of each track in its output FIFO, and the reset acknowledge of the first finding.

The acknowledge is a handshake in ``roi_sector`` between ready flip-flops on each side, carried by three ``roi_sync`` instances of two stages. A fourth carries the writers' flag of a count of 16 or more trailers without a record into the core.

======================= =============== ================================================================================
signal                  clock           function
======================= =============== ================================================================================
``sys_ring_ready``      ``clk_sys``     cleared by ``rst_sys_n`` and once when a layer's count of trailers without a record reaches 16, set once ``core_ready_synced`` is low
``sys_ready_synced``    ``clk_core``    ``sys_ring_ready`` through ``u_sys_state``, reset low
``core_started``        ``clk_core``    cleared by ``rst_core_n``, set one cycle after ``sys_ready_synced`` is high
``core_ring_ready``     ``clk_core``    cleared by ``rst_core_n`` and while ``sys_ready_synced`` is low, set once ``core_acknowledged`` is low and ``sys_ready_synced`` and ``core_started`` are high
``core_ready_synced``   ``clk_sys``     ``core_ring_ready`` through ``u_core_state``, reset high
``sys_open``            ``clk_sys``     ``sys_ring_ready`` and ``core_ready_synced`` registered
``core_acknowledged``   ``clk_core``    ``sys_open`` through ``u_core_ack``, reset high
======================= =============== ================================================================================

The writers use the ring only while ``sys_open`` is high, and the slot control only while ``core_ring_ready``, ``core_acknowledged`` and ``sys_ready_synced`` are all high. Otherwise each side holds its half of the ring clear (``sys_ring_clear``, ``core_ring_clear``), so the writers discard every word and store no event, and the slot control stores no slot. The slot control sets the release pointers from the hold, and to the full ring while the count flag is up, until ``sys_ready_synced`` and ``core_started`` are both high. Records written before the writers left their clear lie ahead of a marker entry in the record FIFO, and the slot control stores no slot from them.

After ``rst_sys_n``, ``sys_ring_ready`` stays low until the slot control has seen it low, cleared its ring and dropped ``core_ring_ready``, however long ``clk_core`` is paused. After ``rst_core_n``, ``core_ring_ready`` stays low until the writers have seen it low and cleared their half. Both synchronizers that carry an acknowledge back to the side that was reset are reset high, so only a low sampled after that reset counts. When both resets overlap, the same sequence runs once. A count that reaches 16 drops ``sys_ring_ready`` as ``rst_sys_n`` does, without resetting the writers.

In the RTL each side also waits, after clearing its own half, until the other side's handshake is complete. The model therefore holds the writers while a ``clk_core`` reset is acknowledged and the slot control while a ``clk_sys`` reset is acknowledged. Its properties are unchanged. The model has one reset a run, so a second reset that starts while the handshake of the first is still completing is not checked. The testbench pulses ``rst_sys_n`` while ``clk_core`` is paused (run ``rate_switch``).

Decisions
---------

The models fix the following points, which the plan leaves open:

- A reader is free, and can take the next track, in the cycle in which its last request is granted. Its candidate list is cleared when the first request of the next track, an empty bin included, reaches the comparison.
- A release takes place in the cycle in which its condition holds, ahead of the window words taken in that cycle. The RTL releases two cycles later, from registered conditions, which is safe because each condition stays true once it holds.
- A writer whose close record is lost frees the event's slot and leaves its fill position where it was.
- The end entry of a track follows its last doublet through the matcher queue, and ``roi_doublet_out`` takes one entry a cycle.
- The stall holds back every layer-B request, an empty bin included.
- ``roi_doublet_out`` keeps the markers that it has not sent in a queue of its own, and the window queue waits while that queue is full.
- A lookup sees a close record in the cycle in which the record is taken. In the RTL a stored event is matched in the next cycle and a dropped one is seen three cycles later.

Results
-------

============================== ============ ============== ========= ======================================
run                            states       rules fired    time      result
============================== ============ ============== ========= ======================================
slot ring, resets              4,045,321    26,090,491     225 s     no error, all covers reached
slot ring, lost records        4,413,820    28,058,848     200 s     no error, all covers reached
reader pipeline, two readers   1,812,781    4,771,398      173 s     no error, all covers reached
reader pipeline, one reader    166,482      473,960        11 s      no error, all covers reached
six variants                   538 to                      1 s each  each fails with its own property
                               260,759
============================== ============ ============== ========= ======================================

The times are from a shared machine, and ``make model`` takes about 11 minutes in all. They include the liveness check, which takes about half of each slot ring run and most of each reader pipeline run.
