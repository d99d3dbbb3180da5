Cebalrai-ROI plan
=================

Cebalrai-ROI selects regions of interest for the vertex-detector data concentrator. It takes tracks as helix parameters on ``clk_sys``, extrapolates each to the two pixel layers A and B, and reads the hits that lie inside a window around each extrapolated point. A pair matcher tests every layer-A candidate against every layer-B hit along the track's slope, and each matching pair leaves as a 64-bit doublet. After the doublets of an event, an event trailer closes it. The readout runs on ``clk_ro`` towards the framer. The block is built in IHP SG13G2 with the kit's standard cells and SRAMs, at a core clock of 115 MHz.

The ports, words and registers are given in the interface manual. This plan gives the function, the arithmetic, the storage, the clocking and the physical design.

Structure
---------

The design has two levels. The partition ``roi_sector`` is hardened once and placed four times (``u_sector0`` to ``u_sector3``), one for each quarter of the azimuth. The top ``cebalrai_roi`` holds the track path, the readout, the register file and the clocks.

================= ============================ ===========================================================
level             unit                         function
================= ============================ ===========================================================
top               ``roi_hit_relay``            two register stages for each of the eight hit streams
top               ``roi_trk_in``               16-entry asynchronous track buffer, ``clk_sys`` to ``clk_core``
top               ``roi_extrap``               four pipelined 16x16 products, layer positions, windows, slope
top               ``roi_router``               local windows for each sector, one registered window link a partition, markers for lost end-of-event words
top               ``roi_merge``                merge of the four doublet links, event trailer
top               ``roi_readout``              256 x 64 readout buffer in two ``RM_IHPSG13_2P_256x32`` macros, ``clk_core`` to ``clk_ro``
top               ``roi_regs``                 register port, configuration, status snapshots
top               ``roi_shadow``               configuration shadows on ``clk_core``
top               ``roi_clock_mux``            glitch-free core clock mux
top               ``roi_clock_test_mux``       ``clk_scan`` selection in scan mode
top               ``roi_mode``                 one-hot mode decode
both              ``roi_reset_sync``           reset synchronizer, asynchronous assertion, synchronous release
both              ``roi_sync``                 two-stage synchronizer
both              ``roi_clock_gate``           clock gate on ``sg13g2_slgcp_1``
partition         ``roi_hit_writer``           one a layer, fills the slot ring and the count table
partition         ``roi_slot_ctl``             the read side of both slot rings, slot lookup and release
partition         ``roi_win_in``               window input queue, dispatch of tracks to readers
partition         ``roi_reader``               ``READERS`` of them, one track at a time
partition         ``roi_bank_arb``             four, one a bank, round-robin grant and address mux
partition         ``roi_matcher``              one a reader, tests layer-B hits against the candidates
partition         ``roi_doublet_out``          event-ordered merge of the readers' doublets and the markers
partition         ``roi_bank_ram``             four, wrappers of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
================= ============================ ===========================================================

``READERS`` is set in ``roi_pkg``. It is 2 or 3, chosen at the first synthesis to come nearest to 18,000 placed cells a partition.

Extrapolation and windows
-------------------------

All arithmetic is two's complement unless a field is called unsigned. ``>>>`` is an arithmetic shift right. The radii ``RA`` and ``RB``, the half widths ``HC`` (column, 8 bits unsigned) and ``HR`` (row, 6 bits unsigned) of each layer and the tolerances ``TR`` and ``TC`` (4 bits unsigned each) come from the configuration shadows.

For each layer L (A with ``RA``, B with ``RB``):

.. code-block:: text

   phi_L  = (trk_phi + ((trk_curv * R_L) >>> 12)) mod 65536      unsigned 16 bits
   z_L    = trk_z0 + ((trk_cot * R_L) >>> 12)                     signed, 21 bits
   row_L  = min(max(z_L + 512, 0), 1023)
   gcol_L = phi_L[15:4]                                           global column, 0 to 4095

The products are full 32-bit products of two signed 16-bit numbers. Only the low 16 bits of ``(trk_curv * R_L) >>> 12`` enter ``phi_L``.

The windows of layer L are:

.. code-block:: text

   row_lo_L = max(row_L - HR_L, 0)
   row_hi_L = min(row_L + HR_L, 1023)
   glo_L    = (gcol_L - HC_L) mod 4096

A column window spans ``2 * HC_L + 1`` columns from ``glo_L`` upwards, around the ring of 4096 columns. Sector S holds global columns ``1024 * S`` to ``1024 * S + 1023``. For sector S the local column window of layer L is found from ``s = (glo_L - 1024 * S) mod 4096`` and ``e = s + 2 * HC_L``:

- if ``s <= 1023``: local columns ``s`` to ``min(e, 1023)``
- else if ``e >= 4096``: local columns 0 to ``min(e - 4096, 1023)``
- else the window misses sector S.

A track is sent to each sector that its layer-A window touches, which is one sector or two adjacent ones, since a window has at most 511 columns. ``split`` is set when there are two. For each such sector the layer-B local window is computed in the same way, and ``empty_b`` is set when it misses the sector. The slope is:

.. code-block:: text

   slope_row = row_B - row_A                                      11 bits
   slope_col = (gcol_B - gcol_A) mod 4096, read as 12-bit two's complement

Hit selection and matching
--------------------------

A layer-A hit is a candidate of a track when its row lies in ``[a_row_lo, a_row_hi]`` and its column in ``[a_col_lo, a_col_hi]``. A reader keeps up to eight candidates, in the order in which they are read. Further candidates set ``cand_full`` for the track and are not kept. A layer-B hit is tested when its row lies in ``[b_row_lo, b_row_hi]`` and its column in ``[b_col_lo, b_col_hi]``. A tested B hit and a candidate form a doublet when

.. code-block:: text

   | row_b - row_a - slope_row | <= TR   and   | col_b - col_a - slope_col | <= TC

A track whose ``empty_b`` is set gives no doublet. A track of an event that was dropped in either layer gives no doublet, and the event's marker and trailer carry ``drop_a`` or ``drop_b``. The flags ``split``, ``bin_full`` and ``cand_full`` of a track are copied into each of its doublets. The merge at the top sets bits 46:45 of a doublet to the sector of the link it came from.

Storage
-------

Banks and addresses
~~~~~~~~~~~~~~~~~~~

Each partition has four banks, two a layer: ``u_bank_a0``, ``u_bank_a1``, ``u_bank_b0`` and ``u_bank_b1``. A row bin is ``row[9:6]``, so a layer has 16 bins of 64 rows. A hit is stored in bank ``bin[0]`` of its layer, at word address ``{slot, bin[3:1], index}``, where ``index`` is the hit's place in its bin (0 to 7). Adjacent bins of a window therefore lie in different banks. The writer writes through port A on ``clk_sys``, and the readers read through port B on ``clk_core``.

Count table
~~~~~~~~~~~

For each layer the writer keeps a count for each of the 16 bins of each of the eight slots, in flip-flops on ``clk_sys``. A count runs from 0 to 9. Counts 0 to 8 give the number of hits stored. A ninth hit of a bin is dropped, and the count becomes 9, which reads as eight hits with ``bin_full`` set. Further hits leave it at 9 and are dropped. The core reads a slot's counts only after the slot's close record has arrived, and the writer does not change them until the slot has been released and opened again.

Slot ring
~~~~~~~~~

A slot is a position in the ring of eight slots of one layer, not a function of the tag. Each layer has its own ring, with a fill position in the writer and a release pointer in ``roi_slot_ctl``. The release pointer is 4 bits, Gray-coded across to ``clk_sys``.

The writer works on one event at a time:

1. After a reset, the writer discards every word up to and including the next trailer. It then sends a close record for that trailer's event, marked dropped.
2. The first word of the next event opens it. If a slot is free (fewer than eight slots are stored and not released), the writer takes the slot at its fill position, clears the slot's counts and stores the hit. Otherwise it drops the event.
3. A hit of a stored event is written to its bank and counted. A hit of a dropped event is discarded.
4. The trailer closes the event. The writer sends a close record of the tag and whether it was stored, and a stored event advances the fill position.

Every hit word not stored is counted in ``HIT_DROPS`` through ``par_drop_a`` or ``par_drop_b``. The close records cross to ``clk_core`` through an eight-entry asynchronous FIFO with Gray pointers, which only a start clears. While ``clk_core`` runs, even a trailer in every ``clk_sys`` cycle leaves at most seven records in the FIFO as the writer sees it (four at full rate), so the FIFO fills only when more than eight events close around a stop of ``clk_core``. A trailer that finds it full gets no record, and its event is taken as dropped. The writer side counts such trailers in 32 bits for each layer. The count crosses through the FIFO itself as a group of flagged entries, one byte of the count each, from the lowest up to the highest byte that is not zero, with the last entry marked, each written as soon as the FIFO has room. Each entry takes its byte out of the count, so a trailer that passes during the group adds to the lowest byte, which the group has already taken, and a carry lands in a byte still to be sent or in the next group. Records wait until the group is written, and the trailers in that time are counted for the next group. A rate switch stops ``clk_core`` for at most four periods of each source, so its count stays small. Because a record carries the tag and the outcome together, the core can never see an event closed before it sees it stored. ``roi_slot_ctl`` takes a record in every cycle in which one is present. It keeps, for each layer, the tag of each stored slot, the number of stored slots, the tag of the last closed event and the layer's lead.

A track of tag T finds its slot in layer L by comparing T with the tags of the stored, unreleased slots. When no slot matches, the event is dropped in L if L has closed it, and still to come otherwise.

An 8-bit tag names an event only within 256 events, while the hit streams can run any distance ahead of the track link when the readout stalls. Whether a layer has closed an event is therefore judged from a count. For each layer, ``roi_slot_ctl`` keeps a 32-bit lead, the number of events that the layer has closed past the last event taken from the window queue. Events arrive in order on every link, so a record moves the lead on by the tag step from the layer's last record. That step is 1 to 256 events, the record's own trailer and any that the writer missed while its ``clk_sys`` logic was in reset. A flagged entry moves the lead on by its byte at the byte's place, and the lowest byte also moves the tag of the last record on. A take moves the lead back by the tag step from the last take. The steps are registered and the lead follows a cycle later, so that its adder sees only registers. The lead is exact while the two sides are less than 2^31 events apart, which is over 35 minutes at the 1 MHz trigger rate. A reader's event lies less than 256 events behind the last take, so the layer has closed it when the lead is at least that distance back. The decision is made from the previous cycle's values and registered, so a drop is seen three cycles after the record that decides it, and not within two cycles of the reader taking the track.

A stored slot is kept within reach of the 8-bit tags by holding the writer back. While a layer has closed 112 or more events past the last take, or past the event of a reader that holds a track, its release pointer is held, so the ring looks full to the writer and every new event of that layer is dropped. Once the lead is below 112 again, the pointer moves one step a cycle up to the slots already released in the core. At the end of a ring clear the pointer is set to 0, or to 8 (Gray 1100) while the hold applies, which shows the emptied ring full to the writer. The value follows the hold until the writers' ready has come through to the core, and is kept from then on. The writers leave their clear one ``clk_sys`` cycle after the core's ready has come through to them, by which time the pointer has settled at them. With the hold, a stored slot lies at most 112 events plus the records in flight, the free slots and a count of trailers still to reach the slot control (together under 32) ahead of every event in the core. A count of 16 or more is therefore not left to the hold, as described below. A slot behind the last take waits only for the other layer, whose lag the interface limits to 112 events. Every slot, reader and take therefore lies within a window of 256 events, so equal tags name the same event, and a slot's distance from the last take is read from the tags in the range -112 to 143.

The end of an event in the core is the last marker taken from the window queue, or the event before the last track taken. Each layer releases its oldest stored slot, of event S, when:

- S is closed in the other layer, stored or dropped,
- the end of event in the core is at or after S, and
- no reader holds a track of S.

The first two conditions are taken from the previous cycle's values and registered. Each stays true once it holds, and a stored slot does not change, so a release comes two cycles late but never early, and a layer releases at most one slot every two cycles.

A reset of one domain alone leaves the leads, the last take, each layer's last record, the close-record FIFOs and the writers' counts in place, because after a readout stall neither side can tell from 8-bit tags how far the streams run ahead. The writers go on writing records during a ring clear, without slots, and the slot control takes them into the leads without storing slots, also while ``clk_core`` is held in reset. The acknowledge does not wait for the FIFO to empty, so records written before the clear can still be in it when the ring opens. When the writers leave their clear, each sends a marker (a group of one entry, zero and last) ahead of every later record, and the slot control stores no slot from a record before the marker.

A stop of ``clk_core`` fills the FIFO after eight trailers, and the writer counts the trailers after that. When a layer's count reaches 16, the writers drop their ready once, as after their own reset, so the rings of the partition are emptied whether or not a reset follows, and slots that the writers saw free before the stop are given up. The writers also raise a flag (``count_held``, through ``u_count_hold``) until such a count has been written and the writer has seen the FIFO empty. While the flag is up, the slot control chooses the full ring (8) at the end of a clear and publishes no slot, so the ring stays full to the writers until the lead holds the count. After a ``clk_core`` reset the core's ready waits one cycle more, in which the flag has come through. The acknowledge thus keeps its bound, and the hold applies from the first event after it, however long ``clk_core`` was stopped.

Two steps are still counted from tags. Trailers that pass while the ``clk_sys`` logic itself is in reset are counted by the tag step of the first record after it, which the interface keeps within 256 events. The first take after a ``clk_core`` reset moves the lead back by its tag step from the last take before the reset. That step counts the events left out on the link (fewer than 160) and those whose words were lost in the track path (at most 18 words in the port register and track buffer, 24 beats in the window queue and the few pipeline registers between them, under 64 events), so it stays below 256.

Only a start clears the leads, the close-record FIFOs and the writers' counts. The partition's ``u_reset_start`` synchronizer on ``clk_core`` and ``u_reset_start_sys`` on ``clk_sys`` are asserted while ``rst_core_n`` and ``rst_sys_n`` are both low. Each lead then starts again from the tags of the first take and the layer's first record once both are present, which the interface requires to lie within 127 events of each other after a start.

Because tags arrive in order on every link, a track or marker of a later event ends all earlier ones. An end-of-event word lost to a reset therefore does not block the ring. An event dropped in one layer only is released in the other two cycles after its close record arrives, so the two rings move independently.

After a reset of either domain, the side that was reset uses none of the slot-ring crossing until the other side has cleared its own side and acknowledged through a synchronizer. Until then the writers discard every word and store no event, and the slot control stores no slot. A ``clk_sys`` reset empties both rings of every partition. The core side sees it through a synchronizer and clears its ring state synchronously. A reader whose track was in an emptied slot ends the track with the doublets already sent, and the event's marker carries ``drop_a`` and ``drop_b``.

Readers and banks
~~~~~~~~~~~~~~~~~

``roi_win_in`` queues window beats (24 beats) and hands each track to a free reader, lowest number first, and each marker to ``roi_doublet_out``. A reader ends a track with ``empty_b`` set at once. Otherwise it looks up both slots of its track and waits until the event's outcome is known in both layers, then ends the track when either layer dropped it, setting ``drop_a`` or ``drop_b`` for the event. It then reads its layer-A words, bin by bin from ``a_row_lo[9:6]`` to ``a_row_hi[9:6]`` and index by index up to the bin's count, and then its layer-B words in the same way. An empty bin costs one cycle. A reader requests at most one word a cycle, from one bank of its current layer.

A bank's arbiter grants one reader a cycle, round robin among those that request it. The grant and the address mux are combinational in the cycle after the reader loads its request register, and the SRAM samples them at the end of that cycle. The word read, through a 2:1 select between the layer's two banks, is written into the reader's candidate register at the end of the next cycle. No register stands between the request register and the SRAM's pins, or between ``B_DOUT`` and the candidate register.

The matcher compares each tested layer-B hit with all candidates in one cycle and puts the match into a four-entry queue, from which doublets leave one a cycle in candidate order. A reader stops requesting layer-B words while its matcher has fewer than three free queue entries, counting the word already read. ``bin_full`` is known for the whole track before its first doublet, because the reader checks the counts of all layer-B bins when it turns to layer B.

Output order
~~~~~~~~~~~~

Each reader has a four-word output FIFO, which also carries one end entry a track with the track's flags. ``roi_doublet_out`` keeps a current event E, taken from the tags of the tracks and markers that leave the window queue. It forwards doublets of E from any reader, round robin, and sends marker E, with the event's count and flags, once marker E has left the window queue, no reader holds a track of E and no output FIFO holds an entry of E. It then moves to E + 1, or to the tag of a later track that has already left the queue. Doublets are therefore sent before their marker arrives. Waiting for the marker first would deadlock, because readers stall with full FIFOs while the marker waits in the queue behind a track of the same event. A reader that has started a track of a later event keeps its doublets in its FIFO and stalls when the FIFO is full. When a later tag arrives before marker E (the marker was lost to a reset at the top), E ends without a marker and its remaining entries are discarded.

``roi_merge`` takes doublets from the four links, round robin, and stops each link at its marker. Once all four links show their marker for the same event, it writes the event trailer, with the sum of the counts and the flags of each sector, and takes the four markers.

The merge keeps events apart by their markers alone. A ``clk_sys`` reset that empties the track buffer can take an event's end-of-event word while the core holds tracks of that event, and a partition that is behind then finds their doublets after the other partitions have sent doublets of the next event. ``roi_router`` therefore closes the event itself. It keeps the tag of the last track it sent, and when the next window carries another tag with no marker between, it first sends a marker of the old tag to all four partitions and holds the window for that cycle. The event then gets a trailer like any other. A ``clk_core`` reset clears the router too, so an event whose end-of-event word is lost to it still gets no trailer.

Pipeline and rate
-----------------

=========== ==================================================================================
core cycle  stage
=========== ==================================================================================
1           track leaves the track buffer into the extrapolator's input register
2           16x8 partial products of the four products
3           partial products summed
4           layer positions, rows, global windows, slope
5           local windows for each sector, router output register, beat 0
6           partition input register, beat 0 (beat 1 follows a cycle behind)
7           reader takes the track, finds its slots and loads its request register
8           grant and address mux, sampled by the SRAM (first bank request)
9           SRAM read and bank select into the candidate register
10          window comparison
=========== ==================================================================================

The SRAM's access time at the slow corner is about 6.6 ns, which leaves about 0.6 ns of the 8.695 ns cycle for the bank select and the candidate register's setup. The candidate registers are therefore placed between their two banks' pins.

The reference workload has 32 tracks an event, spread evenly over the sectors, with each track's own hit on both layers and background hits to an average of three a bin in the bins that the windows touch. The track link needs 33 ``clk_sys`` cycles an event, or about 95 core cycles at full rate, so at full rate the event period is the larger of that and the readers' own rate. At reduced rate the readers set it. The first estimate was about 96 core cycles an event with two readers (417 kHz) and 72 with three (556 kHz). The testbench's reduced-rate run measures 71.4 core cycles an event with two readers, or 560 kHz at 40 MHz. Reduced rate therefore cannot carry a 1 MHz trigger stream for long, and the rate-switch tests offer less than that while the core is at the reduced rate.

Clocks and modes
----------------

========== ======================= ============= ============= ==========
clock      source                  full          reduced       shift
========== ======================= ============= ============= ==========
clk_pll    port                    115 MHz       unused        clk_scan
clk_sys    port                    40 MHz        40 MHz        clk_scan
clk_core   ``roi_clock_mux``       from clk_pll  from clk_sys  clk_scan
clk_ro     port                    80 MHz        80 MHz        clk_scan
clk_cfg    port                    10 MHz        10 MHz        clk_scan
clk_scan   port                                                25 MHz
========== ======================= ============= ============= ==========

Each mode has its own SDC, fixed by case analysis on ``scan_mode`` and ``scan_en``, and in full and reduced on the clock mux's two select flip-flops. In reduced mode ``clk_core`` is a generated clock of ``clk_sys``, and every path between the two is timed as a synchronous path, hold at the fast corner included. In full mode those paths are asynchronous and bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.

Core clock mux
~~~~~~~~~~~~~~

``roi_clock_mux`` is the usual glitch-free mux of two sources. The rate select from ``clk_cfg`` enters a two-stage synchronizer in each source domain, each gated by the other source's select flip-flop, and each select flip-flop is clocked on the falling edge of its own source. Each test mux and the clock mux itself are two levels of ``sg13g2_nand2`` cells, so that every stage inverts and rise and fall delays are matched. While neither select is set, the output stays low. ``clk_core`` then passes one more test mux, which gives ``clk_scan`` in scan mode, so that nothing shifted into a chain can stop ``clk_core``.

The duty-cycle budget of ``clk_core`` is given with the clock distribution below.

Crossings
~~~~~~~~~

================================= =================== ===========================================
crossing                          clocks              scheme
================================= =================== ===========================================
track buffer                      sys to core         Gray pointers, words held in flip-flops
close records                     sys to core         Gray pointers, eight-entry FIFO
count table                       sys to core         read only for closed slots
release pointers                  core to sys         Gray pointer
readout buffer                    core to ro          Gray pointers, words in SRAM
configuration shadows             cfg to core         toggle request, data held until acknowledged
shadow loaded                     core to sys         synchronizer, gates ``trk_ready``
status snapshots                  sys, core to cfg    toggle request, data held until acknowledged
rate select                       cfg to pll, sys     the mux's own synchronizers
hit drop pulses                   sys, inside         counted on ``clk_sys``
resets                            each                see below
================================= =================== ===========================================

Every Gray-coded crossing is bounded by one period of the faster of its two clocks.

Resets
~~~~~~

Each domain has a ``roi_reset_sync`` for its own reset port, with asynchronous assertion and synchronous release, bypassed in scan mode. A reset of a domain that a crossing brings into another domain is passed through a ``roi_sync`` on the other domain's clock and clears that side of the crossing synchronously, so no flip-flop of a running domain changes between its clock edges. A crossing's pointer synchronizers have three stages, one more than the reset's. The synchronous clear therefore never comes later than the pointer value that the reset side took in its reset, and no such value is used. A side under clear shows itself full, or empty, to its own domain.

A plain synchronizer never samples a reset that starts and ends while ``clk_core`` is stopped by a rate switch. The track buffer and the readout buffer therefore use the slot rings' handshake. Each side has a ready flip-flop that its own reset clears and a ``roi_sync`` of the other side's flip-flop. The side away from ``clk_core`` (``clk_sys`` or ``clk_ro``) sets its flip-flop once it has seen a low from the ``clk_core`` side after its reset, and that synchronizer resets high so that the low must be new. The ``clk_core`` side drops its flip-flop while the other side shows a low, and raises it again only after a second ``roi_sync`` has brought its own low back from the other side, which has then cleared its half. A side stays cleared until both flip-flops are seen high, so both pointers are at zero before either side takes or offers a word again, however short the reset was.

A synchronizer needs two ``clk_core`` edges after a stop before it shows a reset that happened during the stop, and both buffers keep plain synchronizers on their ``clk_core`` side, so that no reset of another domain changes ``clk_core`` flip-flops between edges. In those two cycles the core can still take up to two tracks that were in the track buffer, and up to two words that the merge writes into the readout buffer are lost with the rest of it. None of them is offered on the readout port from the buffer that was cleared.

The effect of each reset alone is given in the interface manual.

Floorplan
---------

The top's own logic lies in a north strip of about 250 um and in two side strips of about 200 um. The four partitions form a 2 x 2 array below the north strip, 60 um apart: ``u_sector0`` north-west and ``u_sector2`` south-west at R0, ``u_sector1`` north-east and ``u_sector3`` south-east mirrored about the vertical axis, so that every partition's layer-A side faces a side strip and its layer-B side the central channel.

Its banks form two rows. ``u_bank_a0`` and ``u_bank_b0`` lie along the north edge with their pins facing down, and ``u_bank_a1`` and ``u_bank_b1`` along the south edge, mirrored, with their pins facing up. All logic lies in the band between them, so the two banks of a layer face each other bit column by bit column. Layer A is on the west half and layer B on the east half.

SRAM rows block Metal1 to Metal4, and Metal5 runs east-west only, so no signal crosses an SRAM row north to south. The side strips carry the partition links from the north strip, and the central channel carries the four layer-B hit streams. The layer-B hit pins and the ``clk_core`` and ``clk_sys`` pins are on the partition's inner edge, the clock pins at the middle of the band, and all its other pins on its outer edge.

The wide interfaces enter on the north edge in the link block's order: layer-A streams, tracks, layer-B streams, readout. The register port, the clocks, the resets and the test pins are on the west edge.

Utilization is the standard-cell area after placement and repair, fill excluded, over the core area less the macro area, measured on the placed database before the clock tree is built. Partitions are held at 53%. The clock tree, hold repair and routing add about six points more, which the final figure in the run records shows.

Sizes
~~~~~

The partition's width is set by two banks side by side (2 x 685.49 um) with a margin of about 20 um for the supply ring and the pins, and its height by the utilization. The first placement of the full partition gave 519,512 um2 of standard cells. At 53% this needs 980,200 um2 beside the banks, and with the four banks (602,601 um2) a core of about 1,582,800 um2. On a core 1,410.24 um wide (2,938 sites) that is 297 rows of 3.78 um, so the partition is 1,419.84 x 1,130.22 um with its ring.

========================= ====================== ===========================================
item                      size                   derivation
========================= ====================== ===========================================
partition                 1,419.84 x 1,130.22 um two banks wide, 53% utilization
north strip               about 250 um           the port registers, track path, merge and the readout macros (136.97 um high)
side strips               about 200 um           about 340 partition link wires on Metal2 and Metal4, with the strip's own registers
channel between rows      60 um                  the requirement's limit, supply straps and the central channel's clock and reset wires
die                       3,319.20 x 2,589.30 um two partitions and two side strips wide, the north strip and two partitions high
aspect                    1.28:1                 the requirement asks for about 1.3:1
========================= ====================== ===========================================

The top's global route with the partitions' abstracts confirms the strips before the partition outline is frozen.

The planned size is the one that the first synthesis with ``READERS`` = 2 gave, and no function was added or cut to move it. Sign-off's synthesis counts 24,005 cells in a partition. The requirement's estimates of 18,000 placed cells a partition and 14,000 at the top are estimates, and the locked ceilings are twice them, because synthesis settings alone move the count by half. The first placements gave 26,706 cells a partition and 29,281 of the top's own, scan flip-flops and repair buffers included. The largest groups of registers are these.

============================================= ==========
unit                                          flip-flops
============================================= ==========
partition, window input (``roi_win_in``)          1,592
partition, each of two matchers                    739
partition, each of two hit writers                 616
partition, each of two readers                     219
top, merge (``roi_merge``)                        1,751
top, track buffer FIFO                            1,306
top, extrapolator                                  722
top, hit relay                                     568
============================================= ==========


Power
-----

A partition has Metal1 rails, Metal5 straps running east-west that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps running north-south, with its supply pins on TopMetal1. The top adds TopMetal2 straps over the whole die, joined to the partitions' TopMetal1 pins by a macro grid. The 3% static drop is shared as 2% in the partition and 1% at the top. Metal5 straps are spaced so that most Metal5 tracks over the SRAM rows remain for signals.

Clock trees
-----------

The ``clk_core`` and ``clk_sys`` trees are built to a common insertion delay from their sources, below 5.1 ns, with skew within 0.6 ns for ``clk_core`` in both rate modes and 0.8 ns for ``clk_sys``, over every register and SRAM clock pin of the top and the four partitions. ``clk_ro`` and ``clk_cfg`` stay within 2.7 ns of insertion and 0.5 ns of skew. The top's tree allows for each partition's internal latency from its timing views.

The clock mux takes ``clk_sys`` from the output of its test mux, ahead of the ``clk_sys`` tree, and the ``clk_sys`` tree starts behind a replica of the four nand stages that ``clk_sys`` passes on its way to the core root. The two trees are then alike at every corner up to their roots. A partition times its ``clk_sys`` and ``clk_core`` pins as one clock in reduced mode, and its crossing registers keep at least 0.5 ns of hold slack at the slow corner and 0.165 ns at the fast one. A ``clk_core`` pin never takes a cell, because one ``sg13g2_buf_4`` there shortens its high phase by 25 to 37 ps. Where a partition's two pins differ by half that slack or more and ``clk_sys`` is the earlier one, the ``clk_sys`` groups of all four partitions take one more pair of matching stages at a time, until the largest difference, each against its own slack, is least. Where ``clk_core`` is the earlier pin, hold is met on the data side, by the partition's own margin at its crossing registers.

Clock distribution
~~~~~~~~~~~~~~~~~~

The sources enter on the west edge, the four partitions form a 2 x 2 array and the top's registers sit around them in the strips and channels. The ``clk_core`` and ``clk_sys`` trees are therefore built in two parts: a buffered trunk, placed by the flow from the floorplan, that carries each clock from its mux to a buffer at every group of sinks, and below each group buffer a tree that the tree builder makes for that group alone.

A nand pair cancels its rise and fall only while both stages drive about one nand input and see like edges. The stages are therefore placed in chain order in three rows beside the clock ports on the west edge, and they stay fixed there, so that later legalization cannot pull them apart. The middle row holds the ``clk_pll`` test mux, the select path's ``sg13g2_buf_1``, the clock mux's ``clk_pll`` nand and output nand, the core test mux and the ``sg13g2_buf_2`` that starts the ``clk_core`` trunk. The row below holds the ``clk_sys`` test mux, its ``sg13g2_buf_1``, the clock mux's ``clk_sys`` nand, the replica and the ``clk_sys`` root buffer, and the row above the test muxes' scan nands and select inverters. Each nand drives only the next stage of its chain, except the ``clk_sys`` test mux, where the two chains part: it drives the clock mux's nand, the replica's first nand and its ``sg13g2_buf_1``. The clock mux's select and synchronizer flip-flops and their inverters hang on that ``sg13g2_buf_1`` of their own behind each source's test mux and stand beside the rows. ``clk_pll`` has no tree of its own and gets no root buffer.

The rows stand level with the ``clk_pll`` port, unless the root buffer would then lie more than a trunk stage, less 30 um, from the trunk's west node. They then stand lower, because the trunk would take a stage of its own on the way, which at the port's height made every group 68 ps later. When the stages were piled on the ``clk_pll`` test mux and legalized, the test mux stood 130 um from its port, the stages up to 40 um apart, and the muxes shortened the ``clk_core`` high phase by 19 ps at slow. In the first routed build the ``clk_pll`` test mux's nand drove a net of more than 2 mm, and its output rose in 0.44 ns and fell in 0.67 ns at the slow corner, which cost 0.2 ns of the high phase. With a ``sg13g2_buf_16`` as root buffer the second stage of the core test mux fell 40 to 50 ps late, and the root's high phase came out 80 ps long.

A partition's ``clk_core`` and ``clk_sys`` pins stand at the middle of its inner edge, at the height of the middle of its band, so that all four face the central channel. The trunk of each clock runs from its root buffer down the west strip to the horizontal channel, east along that channel to the centre of the array, and from there as an H up and down the central channel to two taps at the height of the partitions' pins. Each tap stage drives the two partitions beside it, 30 um to either side, and each pin is driven by a ``sg13g2_inv_8`` and a ``sg13g2_inv_16`` beside it. The four pins are then reached through the same cells and equal wire. The ``clk_core`` and ``clk_sys`` trunks run side by side on the same route, from the clock mux and from its replica, with the same cell at every stage.

The top's groups hang on the trunk by branches that run through the strips and channels: the north strip is reached from the upper end of the H, the east strip from the east end of the horizontal channel, and the west strip from the west end. The north strip is split into four groups along its length and each side strip into three, so that no group tree spans more than about 830 um. Each SRAM and each region's clock gates form groups of their own, as before.

Every trunk and branch stage is a ``sg13g2_inv_8`` beside the ``sg13g2_inv_16`` that drives the wire, with at most 450 um of wire between two stages. A stage takes about 0.16 ns at the slow corner and 0.09 ns at the fast one. Each group's branch starts on a stage of its own beside its node, so that a node drives only the spine and those stages. The north node once drove seven branches side by side, 2.6 mm of wire, and their far ends rose in 300 ps at the typical corner. A group that comes earlier than the target gets a chain of matching stages ahead of its buffer, each a pair of ``sg13g2_inv_2`` on short nets (0.085 ns at the slow corner, 0.04 ns at the fast one). The four partitions of a clock take the same number of stages, which stand in a column along the channel, since rows of them overlapped there and left the pins 90 ps apart. No delay cell is used above the leaves of the ``clk_core`` and ``clk_sys`` trees, because the ``sg13g2_dlygate4sd*`` cells scale between corners unlike inverters. A clock gate whose regions hang on its output drives them through a ``sg13g2_inv_1`` and a ``sg13g2_inv_8`` beside it. The root nets of ``clk_ro`` and ``clk_cfg`` and the nets behind those pairs get repeaters at most 500 um apart. The trunk's and pin drivers' inverter pairs and their nets stay fixed through that repair, and the limit lies 50 um above the trunk's stage spacing, so that legalization never makes a trunk net a long one. A pair's net beyond the limit stops the tree stage, because the tool cannot buffer a fixed net. The trunk and group buffers, the matching stages and every clock net are kept from timing and design repair, which in the first routed build cloned a group buffer and hung 23 sinks on the clone. The inverter pairs are also kept through the tree builder, because the flow clones every clock inverter beside each of its loads ahead of it.

The insertion budget at the partitions' registers follows from these stages. The partition was closed with its ``clk_core`` and ``clk_sys`` pins arriving together, while its own trees reach its ``clk_core`` registers later than its ``clk_sys`` registers (1.50 against 1.30 ns at slow with on-chip variation, measured by ``make sector-latency`` on its final database). The four partitions' pins of both clocks therefore share one target, and each top group is matched to the partitions' registers of its own clock, that is to the pins' target plus that clock's insertion inside the partition.

The partition's insertion is measured with each clock pin driven by a ``sg13g2_inv_16``, the cell that drives it at the top, and is counted from the earliest load on the pin's net, because the top's arrival at the pin already includes that inverter. Counted from the port behind a ``sg13g2_buf_8``, it came out 0.07 ns too late at slow, and the partitions' registers about 0.1 ns earlier than the top's groups. Measured with the ``sg13g2_buf_2`` that the partition's sign-off constraints assume at its clock ports, it came out at 1.96 and 1.67 ns, 0.35 and 0.27 ns more than the top sees. The antenna diode that stands beside each partition clock pin is no clock sink. In the third routed top both faults together left the partitions' registers 0.5 ns later than the top's groups, which the ECO stage had matched counting each diode as a sink with no insertion.

The stages to the partitions' ``clk_core`` registers, as built by the tree stage without on-chip variation:

=============================================== ========== ==========
stage                                           slow (ns)  fast (ns)
=============================================== ========== ==========
port and three muxes, six nand2 stages          0.44       0.19
root buffer                                     0.16       0.07
trunk to a tap, eight stages                    1.34       0.77
matching stages and pin driver                  0.76       0.35
partition tree, mean of ``clk_core``            1.43       0.64
registers of the partitions                     4.12       2.02
=============================================== ========== ==========

The skew of 0.6 ns for ``clk_core`` is shared as follows. A partition's own registers spread over 0.31 ns at slow, from 0.20 ns before its mean insertion to 0.12 ns after it, which leaves about 0.25 ns for the top. The four pins must agree within 0.05 ns, and each top group's mean is matched to the partitions' mean within 0.04 ns, with its own tree's spread inside the partitions' spread. ``clk_sys`` has 0.8 ns, on the same structure.

A ``clk_core`` phase of 4.3 ns leaves 47 ps of the 4.348 ns half period of a 50% ``clk_pll`` for duty-cycle distortion, counted along every path from the port to a register. A buffer does not cancel its own rise and fall, and its error depends on its size and load. A pair of inverters cancels most of it when both see a load in proportion to their size, and an inverter that drives far more than that rises late, which lengthens the high phase when it inverts the clock and shortens it when it does not. The tree stage's database gives the following error a stage on placement estimates, counted as the change of the high phase.

=================================================== ========== ==========
cell and load                                       slow (ps)  fast (ps)
=================================================== ========== ==========
``clk_pll`` port to the first nand, about 70 um     -3         -1
``sg13g2_nand2_2`` pair in the rows                 -4 to +4   -3 to +1
``sg13g2_buf_2`` root buffer, 27 fF                 0          +1
trunk stage, ``sg13g2_inv_16`` on 90 fF             +2         +1
trunk node on the spine, 240 to 270 fF              -5 to -7   -2
matching stage, pair of ``sg13g2_inv_2``            -1 to +1   0
partition's last pair, ``sg13g2_inv_1`` first       0          0
partition pin driver on 140 fF                      -5         -2
``sg13g2_slgcp_1`` into a ``sg13g2_inv_1``          -26        -13
``sg13g2_inv_1`` into a ``sg13g2_inv_8``, 50 fF     +15        +6
``sg13g2_buf_8`` tree stage, 10 to 40 fF            +3 to +9   not measured
``sg13g2_buf_4``, 10 to 40 fF                       -25 to -37 not measured
=================================================== ========== ==========

The three muxes bring the core root to -6 ps at slow and -3 ps at fast. The partition's own tree lengthens the high phase by up to 54 ps at its ungated registers and shortens it by up to 21 ps at its gated ones at slow (-5 to +25 ps at fast), measured on its final database behind a ``sg13g2_inv_16``. Its registers stay inside the 47 ps only while each pin arrives with its high phase 7 to 26 ps short at slow, and 17 ps short leaves 37 ps on either side. At the fast corner the pin may be up to 22 ps long or 42 ps short. The top sets that offset with the heavy nodes of the spine, the partition's last matching pair and the pin driver, and it must hold at every partition pin. The last pair starts on a ``sg13g2_inv_1``, which takes 6 ps less off at slow than a pair of ``sg13g2_inv_2`` into the pin driver, so the pins arrive 13 to 18 ps short at slow and 1 to 3 ps short at fast. On the global route they move up to 5 ps towards the long end at slow.

The top's own registers are not budgeted stage by stage. Their trees use ``sg13g2_buf_8`` throughout, the trunk's inverter pairs and the matching stages add little, and each group's error is taken from the placed top and from the netlist simulation. A clock gate shortens the high phase by 26 ps at slow. Behind the extrapolator's gate, whose regions hang on its output, the ``sg13g2_inv_1`` and ``sg13g2_inv_8`` pair gives 15 ps of it back. The merge's gates each drive a small tree of their own straight from the gate, and their registers come out up to 39 ps short at slow on placement estimates and 47 ps on the global route. The partitions' SRAM clock pins see up to 81 ps from their own tree at slow. They stay far above the macro's minimum pulse width of 0.4 ns and are not counted in the 4.3 ns, which is judged at the registers by the netlist simulation of the rate switch.

``make check-clock-duty`` reads these figures from STA in full mode, one corner a session, without on-chip variation. The change of the high phase at a pin is the time from the arrival caused by the clock's rising edge to that caused by its falling edge, less the same time at the ``clk_pll`` port, so the muxes' share up to the core root is counted in it. It is judged at each partition's ``clk_core`` pin against the window above, and at every group root of the top (each group buffer, the partitions' pin drivers among them, and each clock gate) against the 47 ps. The check also counts the inverting arcs, in the sense that STA finds under the mode's case analysis, from each tree root (the ``clk_core``, ``clk_sys``, ``clk_ro`` and ``clk_cfg`` root buffers) to every register, latch, clock gate, SRAM clock pin and partition pin, and every count must be even. The clock mux's own select path is left out, since it runs on inverted clocks by design. The check reads the sign-off netlists with their parasitics, or a flow database of the top with its estimates or extracted parasitics, where the partitions stand as their timing views. It is run on the tree stage's database, after the ECO and on the sign-off netlists.

The trunk is built ahead of the tree builder, and the groups are matched on placement estimates once the trees stand. Every matching stage is legalized before it is measured, since the longest chains came out 0.25 to 0.35 ns later after legalization than where they were put in. Because every trunk net is shorter than 500 um and runs straight inside a strip or channel, its routed delay stays close to the estimate. To keep it inside, every trunk net gets a rule of its own before global routing, the layers' width at twice their spacing on Metal2 to Metal5, and the global router takes such nets ahead of the signal nets. Without it, the rounds that clear overflow once sent the ``clk_sys`` trunk's centre net round two partitions, and the north partitions' ``clk_sys`` pins came 4.5 ns late on the global route (run record cebalrai_roi grt trunk 1). The ECO stage of the top matches the groups again from the extracted parasitics. It adds and takes out whole pairs of ``sg13g2_inv_2`` at the far end of a group's chain, ahead of its buffer or pin driver, and the four partitions of a clock take the same change. Each session loads one corner, because with both corners in one session the generated ``clk_core`` takes the slow corner's latency to its root at the fast corner too (0.73 ns against about 0.30 ns on the first trunk build). The earlier figure of the ``clk_core`` groups scaling 1.7 times between corners against 2.2 for ``clk_sys`` came from such a session. A first session measures every group at the fast corner, the slow session decides the changes, and a last fast session replays them and checks the result.

The pins' target is set by the latest group that cannot come earlier once its own pairs are taken out. A group gets a change when its mean at the slow corner lies outside the 0.04 ns tolerance of its target. The change is then judged at the fast corner, where the groups do not stay matched, because a trunk stage scales by about 1.8 between the corners, a pair by 2.1 and a partition's tree by 2.2. There the partitions' registers spread over about 0.14 ns (their 0.31 ns at slow over 2.2), which leaves 0.45 ns of the 0.6 ns for the span of the group means of a clock. A change that would widen that span at fast beyond 0.45 ns is cut back until it fits, and the same figure is used for every clock. Each change is judged by the delays of the routed pairs of the tree stage, since a new pair has no parasitics until it is routed. An edit that would leave a sink with an odd number of inversions from its root stops the stage. ``clk_ro`` and ``clk_cfg`` keep their own targets and region trees.

A scan lockup latch takes its clock from the leaf net of the flip-flop that launches into it, once the trees stand, and is placed beside that flip-flop, so that it is a sink of the tree like any register.

Test
----

Each partition has two scan chains and the top two, ten in all. A lockup latch is placed wherever a chain changes clock domain, and no chain ends on a synchronizer's first stage. In scan mode every clock input is replaced by ``clk_scan`` and every reset synchronizer is bypassed. Every chain element shifts on the rising edge of ``clk_scan``, and each lockup latch is transparent while ``clk_scan`` is low. The clock mux's select path runs on the falling edge of its sources, so its synchronizers and select flip-flops are left out of the chains. Inside a chain, a falling-edge flip-flop would take its data half a period after the rising-edge flip-flop ahead of it, which shortens the shift by a cycle, and a lockup latch beside it would open on the capturing edge.
