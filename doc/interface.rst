Cebalrai-ROI interface
======================

This manual gives everything that is seen at the ports of ``cebalrai_roi`` and of its partition ``roi_sector``: the ports, the link protocols, the word formats, the registers and the outcome of every case in which two requests can meet on one address or resource. The arithmetic that produces windows and doublets is given in the plan, in the section on extrapolation and matching.

All ports are sampled and driven on the rising edge of the clock named in the tables. Every input is registered at the port before it is used, and every output comes from a register.

Top-level ports
---------------

Hit streams
~~~~~~~~~~~

The eight hit streams are valid-only. A word is transferred in every ``clk_sys`` cycle in which its valid is high. There is no back-pressure.

==================================== ===== ========= ==========================================
port                                 dir   clock     description
==================================== ===== ========= ==========================================
``hit_a0_valid`` .. ``hit_a3_valid`` in    clk_sys   layer-A word valid, one per sector
``hit_a0_data[31:0]`` ..             in    clk_sys   layer-A hit or trailer word
``hit_b0_valid`` .. ``hit_b3_valid`` in    clk_sys   layer-B word valid, one per sector
``hit_b0_data[31:0]`` ..             in    clk_sys   layer-B hit or trailer word
==================================== ===== ========= ==========================================

Stream ``hit_aN`` and ``hit_bN`` carry the hits of sector N (partition ``u_sectorN``).

Track link
~~~~~~~~~~

The track link is a valid/ready link. A track word is transferred in each ``clk_sys`` cycle in which ``trk_valid`` and ``trk_ready`` are both high. ``trk_ready`` does not depend on ``trk_valid`` in the same cycle. An event whose end-of-event word is left out is closed when the core takes the first word of a later event.

=================== ===== ========= ==============================================
port                dir   clock     description
=================== ===== ========= ==============================================
``trk_valid``       in    clk_sys   track word valid
``trk_ready``       out   clk_sys   the track buffer can take a word
``trk_curv[15:0]``  in    clk_sys   curvature, two's complement
``trk_phi[15:0]``   in    clk_sys   azimuth at the beam line, 65,536 units a turn
``trk_z0[15:0]``    in    clk_sys   longitudinal position at the beam line, two's complement, row units
``trk_cot[15:0]``   in    clk_sys   cot theta, two's complement
``trk_id[7:0]``     in    clk_sys   track ID, copied into every doublet of the track
``trk_event[7:0]``  in    clk_sys   event tag
``trk_eoe``         in    clk_sys   end of event: the word carries no track and closes event ``trk_event``
=================== ===== ========= ==============================================

Readout
~~~~~~~

The readout port is a valid/ready link on ``clk_ro``. A word is transferred in each cycle in which ``ro_valid`` and ``ro_ready`` are both high. Once ``ro_valid`` is high it stays high, with ``ro_data`` unchanged, until the word is transferred.

=================== ===== ========= ==============================================
port                dir   clock     description
=================== ===== ========= ==============================================
``ro_valid``        out   clk_ro    doublet or event trailer valid
``ro_ready``        in    clk_ro    the framer takes the word
``ro_data[63:0]``   out   clk_ro    doublet or event trailer
=================== ===== ========= ==============================================

Register port
~~~~~~~~~~~~~

=================== ===== ========= ==============================================
port                dir   clock     description
=================== ===== ========= ==============================================
``cfg_req``         in    clk_cfg   access request
``cfg_we``          in    clk_cfg   write when high, read when low
``cfg_addr[7:0]``   in    clk_cfg   register address
``cfg_wdata[31:0]`` in    clk_cfg   write data
``cfg_ack``         out   clk_cfg   access complete, high for one cycle
``cfg_rdata[31:0]`` out   clk_cfg   read data, valid while ``cfg_ack`` is high, zero otherwise
=================== ===== ========= ==============================================

The port uses a four-phase handshake. The requester raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable and holds them until it sees ``cfg_ack``. ``cfg_ack`` is high for exactly one cycle. The requester must then drop ``cfg_req`` for at least one cycle before the next access, and the port starts no access until it has seen ``cfg_req`` low after an acknowledge. A write takes effect in the register in the cycle of its acknowledge. Reads of ``TRACKS`` and ``HIT_DROPS`` wait while the ``clk_sys`` logic is in reset, and reads of ``EVENTS`` while the ``clk_core`` logic is in reset or ``clk_core`` is paused. A write to any register from ``RADIUS_A`` to ``MATCH`` waits until the core has taken the previous update (see configuration shadows below). Every other access, ``STATUS`` included, is acknowledged at the earliest two cycles after ``cfg_req`` is first sampled high.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ====================================================
port                dir   description
=================== ===== ====================================================
``clk_pll``         in    concentrator PLL, 115 MHz
``clk_sys``         in    beam clock, 40 MHz
``clk_ro``          in    readout framer clock, 80 MHz
``clk_cfg``         in    slow control, 10 MHz
``clk_scan``        in    tester clock, 25 MHz, used only when ``scan_mode`` is high
``rst_sys_n``       in    ``clk_sys`` domain reset, asynchronous, active low
``rst_core_n``      in    ``clk_core`` domain reset, asynchronous, active low
``rst_ro_n``        in    ``clk_ro`` domain reset, asynchronous, active low
``rst_cfg_n``       in    ``clk_cfg`` domain reset, asynchronous, active low
``scan_mode``       in    test mode: every clock becomes ``clk_scan``, reset synchronizers are bypassed
``scan_en``         in    scan shift enable
``scan_in[9:0]``    in    scan chain inputs, ``clk_scan``
``scan_out[9:0]``   out   scan chain outputs, ``clk_scan``
=================== ===== ====================================================

``scan_mode`` and ``scan_en`` must be low in functional operation. ``clk_core`` has no port. It is the output of the core clock mux and runs from ``clk_sys`` after reset (reduced rate) or from ``clk_pll`` when ``CTRL.rate_full`` is set (full rate).

Chains 0 and 1 belong to ``u_sector0``, 2 and 3 to ``u_sector1``, 4 and 5 to ``u_sector2``, 6 and 7 to ``u_sector3`` and 8 and 9 to the top.

Word formats
------------

Hit-stream words
~~~~~~~~~~~~~~~~

======= ========== ==========================================
bits    field      description
======= ========== ==========================================
31      kind       0 for a hit, 1 for a trailer
30:23   tag        event tag
22:13   row        pixel row, 0 to 1023 (hit only)
12:3    column     pixel column within the sector, 0 to 1023 (hit only)
2:0     charge     charge class (hit only, stored, not used by matching)
======= ========== ==========================================

Bits 22:0 of a trailer are reserved and ignored. Every event on a stream ends with a trailer. After power-on and after every ``clk_sys`` or ``clk_core`` reset, a hit writer discards words up to and including the first trailer it sees once the reset has been acknowledged (see resets), so a stream should start with a trailer for the tag before its first event. Events arrive in tag order, each tag one more than the last, modulo 256. An event can have no hits, in which case the stream carries its trailer alone.

A hit stream can run ahead of the track link by up to 2^31 events (over 35 minutes at the 1 MHz trigger rate), for instance while ``ro_ready`` is held low and ``trk_ready`` falls. The distance is kept through a reset of ``clk_sys`` or ``clk_core`` alone, and however long ``clk_core`` is stopped or held in reset, since the ``clk_sys`` side of each partition counts the trailers that pass meanwhile. The partitions relate the 8-bit tags of the two sides under these limits:

- No hit stream may fall 112 or more events behind the track link, that is the track link must not carry an event 112 events past the last trailer on any stream.
- The track link must not leave out 160 or more events in a row.
- A reset of ``clk_sys`` alone, with its acknowledge, must end before a stream has passed 256 trailers since the last trailer before the reset, because the writers do not count while they are in reset.
- After a start, in which ``rst_sys_n`` and ``rst_core_n`` are low together (power-on included), the first event that the core takes from the track link and the first trailer that each stream passes after the acknowledge must lie within 127 events of each other.

Doublet
~~~~~~~

======= ========== ==========================================
bits    field      description
======= ========== ==========================================
63:56   tag        event tag
55      kind       0 for a doublet
54:47   track      track ID
46:45   sector     sector of the partition that found the doublet
44:35   row_a      layer-A hit row
34:25   col_a      layer-A hit column
24:15   row_b      layer-B hit row
14:5    col_b      layer-B hit column
4       reserved   0
3       reserved   0
2       split      the track's layer-A window spans two sectors
1       bin_full   a bin of the track's layer-A or layer-B window had lost hits (more than eight arrived)
0       cand_full  the track had more than eight layer-A candidates, so some were not matched
======= ========== ==========================================

Event trailer
~~~~~~~~~~~~~

======= ============== ==========================================
bits    field          description
======= ============== ==========================================
63:56   tag            event tag
55      kind           1 for a trailer
54:39   count          number of doublets of the event, over all sectors, modulo 2^16
38:35   drop_a[3:0]    a track of the event in sector N found it lost in layer A (bit 35 + N)
34:31   drop_b[3:0]    a track of the event in sector N found it lost in layer B (bit 31 + N)
30      cand_full      some track of the event had more than eight candidates
29      bin_full       some bin read for the event had lost hits
28:0    reserved       0
======= ============== ==========================================

Output order
~~~~~~~~~~~~

The readout carries, for each event in tag order, all doublets of the event followed by exactly one event trailer. The order of doublets within an event is free. An event whose end-of-event word was lost with the track buffer keeps its place in this order if the core had taken a track of it. The core closes such an event when it takes the first word of a later event, and the event then gets a trailer whose count covers the doublets sent. Tracks lost with the buffer give no doublet and set no drop flag. An event of which the core took neither a track nor its end-of-event word gets no trailer.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Reads of unmapped addresses return zero, and writes to them and to read-only registers are acknowledged and ignored. Every configuration register returns to its reset value when ``rst_cfg_n`` is asserted, and only then.

======= =============== ===== =========== ==========================================================
address name            type  reset       fields
======= =============== ===== =========== ==========================================================
0x00    ``ID``          RO    0x524F_4901 identification
0x01    ``CTRL``        RW    0x0000_0000 bit 0 ``rate_full``: 1 runs ``clk_core`` from ``clk_pll``
0x02    ``RADIUS_A``    RW    0x0000_0400 bits 15:0, layer-A radius, two's complement
0x03    ``RADIUS_B``    RW    0x0000_0C00 bits 15:0, layer-B radius, two's complement
0x04    ``WINDOW_A``    RW    0x0000_0810 bits 7:0 column half width, bits 13:8 row half width
0x05    ``WINDOW_B``    RW    0x0000_0810 as ``WINDOW_A``, for layer B
0x06    ``MATCH``       RW    0x0000_0044 bits 3:0 row tolerance, bits 7:4 column tolerance
0x08    ``STATUS``      RO    see below   bit 0 full rate running, bit 1 reduced rate running, bit 2 shadows loaded
0x09    ``TRACKS``      RO    0           tracks accepted on the track link (not end-of-event words), modulo 2^32
0x0A    ``EVENTS``      RO    0           event trailers written to the readout buffer, modulo 2^32
0x0B    ``HIT_DROPS``   RO    0           hits not stored, all eight streams together, modulo 2^32
======= =============== ===== =========== ==========================================================

Unused bits of RW registers read as zero and ignore writes. ``STATUS`` bits 0 and 1 show the clock mux's state, and both are low while it switches. ``TRACKS`` and ``HIT_DROPS`` are counted on ``clk_sys``, ``EVENTS`` on ``clk_core``. Each is cleared by its own domain's reset. ``TRACKS`` counts a track one ``clk_sys`` cycle after its transfer and ``HIT_DROPS`` a hit five cycles after it. A read returns a snapshot that is at most three ``clk_cfg`` cycles old when ``cfg_ack`` rises, so a read that follows a change by less than that may return the old value. ``HIT_DROPS`` counts every hit word that is not written to a bank: hits beyond the eighth of a bin, hits of a dropped event and hits discarded after a reset.

Configuration shadows
~~~~~~~~~~~~~~~~~~~~~

``RADIUS_A``, ``RADIUS_B``, ``WINDOW_A``, ``WINDOW_B`` and ``MATCH`` are copied into shadow registers on ``clk_core``, which the extrapolator, router and partitions use. After each configuration write, the register port sends one update request to the core, which copies all five registers at once. A track uses the radius and window shadows as they are when it enters the extrapolator, so a track in flight during an update uses either the old or the new set of all four, never a mix of two writes. While ``clk_core`` runs, a track that enters the extrapolator two ``clk_cfg`` cycles and four ``clk_core`` cycles or more after a write's acknowledge uses that write. The tolerances reach the partitions as a static bus, so a track whose layer-B hits are being compared during an update of ``MATCH`` can use the old tolerances for some hits and the new ones for others. Which values such a track uses is free.

The shadows are reloaded from the registers when ``clk_core``'s logic leaves reset and when ``clk_cfg``'s logic leaves reset. Until the reload has completed, ``trk_ready`` stays low and ``STATUS.shadows_loaded`` reads 0.

Rate select
~~~~~~~~~~~

``CTRL.rate_full`` drives the core clock mux through the mux's own synchronizers. When it changes, ``clk_core`` stops low for at most four periods of each of the two source clocks and then runs from the selected source. A read of ``STATUS`` whose acknowledge comes three ``clk_cfg`` cycles or more after ``clk_core`` starts from the new source shows the new rate. No phase of ``clk_core`` is shorter than 4.3 ns, except when ``rst_core_n`` is asserted. The clock mux is cleared by ``rst_core_n``, so ``clk_core`` stays low while that reset is held, and its assertion can cut short a pulse that only logic in the same reset sees. After the release the mux starts the source that ``CTRL.rate_full`` selects. Hit streams keep being stored during a switch. Tracks, windows and doublets in flight pause and resume without loss.

Resets
------

Each domain has its own reset port. A reset pulse may be of any length. The assertion of a reset port clears its own domain's flip-flops asynchronously. The release is synchronized to the domain's clock. In every other domain that shares a crossing with it, the reset is seen through a synchronizer and clears that side of the crossing synchronously, on the other domain's own clock. No port accepts a transfer while the logic on either side of it is in reset: ``trk_ready`` is low, hits are discarded, ``ro_valid`` is low and ``cfg_ack`` stays low. After a ``clk_sys`` or ``clk_core`` reset, ``trk_ready`` stays low until both sides of the track buffer have cleared and acknowledged each other through synchronizers, and after a ``clk_core`` or ``clk_ro`` reset the same holds for ``ro_valid`` and the readout buffer. This needs ``clk_core`` to run, so a reset that ends while ``clk_core`` is stopped holds the port low until ``clk_core`` runs again and the handshake has gone round. After a ``clk_sys`` or ``clk_core`` reset, the hit writers of a partition also wait until its slot control has acknowledged the reset through a synchronizer, which needs ``clk_core`` to run. Until then they discard every word, trailers included, and store no event. The acknowledge comes at the latest seven ``clk_sys`` cycles and six ``clk_core`` cycles after both resets have ended and ``clk_core`` runs. A trailer that arrives after that ends the discard, and an earlier one may be discarded with the words before it. An event whose trailer reaches a stream before the acknowledge gets its own trailer only after a later event has closed on that stream, and its tracks wait for a close record until then. Hits discarded while only the core is in reset, or while the writers wait for the acknowledge, are counted in ``HIT_DROPS``. Hits that arrive while the ``clk_sys`` logic itself is in reset are not counted, because the counter is in reset too. ``HIT_DROPS`` counts again from the hits transferred on the third ``clk_sys`` edge after the release of ``rst_sys_n``.

================ =================================================================================
reset alone      effect
================ =================================================================================
``rst_sys_n``    The track buffer is emptied, also when the reset ends while ``clk_core`` is stopped, so its tracks and end-of-event words are lost. An event that lost its end-of-event word is closed as given in output order. After such a stop the core can still take up to two of those tracks in its first two cycles. Every hit writer discards words up to and including the next trailer on its stream, and the slot rings in every partition are emptied. A track of an event whose slot was emptied, or whose hits were discarded, gives no doublet and its trailer shows the loss in ``drop_a`` or ``drop_b``. Events after the first trailer that follows the release are handled normally.
``rst_core_n``   The extrapolator, router, partitions' core logic, merge and the write side of the readout buffer are cleared, and so are the track buffer, the slot rings and the readout buffer as whole structures. Tracks and doublets in flight are lost, and so is every word in the readout buffer. Hit writers discard up to the next trailer. An event whose end-of-event word was lost gets no trailer. The configuration shadows reload before ``trk_ready`` rises.
``rst_ro_n``     The readout buffer is emptied, also when the reset ends while ``clk_core`` is stopped. Words in it are lost. The core's merge stalls while the buffer's read side is in reset and continues afterwards with the next word.
``rst_cfg_n``    Every configuration register, ``CTRL.rate_full`` included, returns to its reset value, so the core returns to the reduced rate. The shadows reload the reset values, and ``trk_ready`` is low until they have. Tracks taken before ``trk_ready`` falls can use the old or the reset values.
================ =================================================================================

A transfer on any port in the first cycle in which that port accepts again after a reset is handled normally. A port learns of a reset on the other side of its crossing through a synchronizer, so it can still accept transfers for up to three cycles of its own clock after that reset is asserted. Such transfers are lost with the rest of the structure. After ``rst_ro_n`` the first event sent can be partly lost, with a trailer whose count includes doublets that were lost.

Partition ports
---------------

``roi_sector`` is the hardened partition, placed four times. Every link between the top and a partition is registered at both ends.

==================== ===== ========= ==============================================
port                 dir   clock     description
==================== ===== ========= ==============================================
``clk_core``         in              core clock
``clk_sys``          in              beam clock
``rst_core_n``       in              ``clk_core`` domain reset, asynchronous, active low
``rst_sys_n``        in              ``clk_sys`` domain reset, asynchronous, active low
``scan_mode``        in              test mode, bypasses the partition's reset synchronizers
``scan_en``          in              scan shift enable
``scan_in[1:0]``     in    clk_core  scan chain inputs
``scan_out[1:0]``    out   clk_core  scan chain outputs
``hit_a_valid``      in    clk_sys   layer-A word valid
``hit_a_data[31:0]`` in    clk_sys   layer-A word
``hit_b_valid``      in    clk_sys   layer-B word valid
``hit_b_data[31:0]`` in    clk_sys   layer-B word
``win_valid``        in    clk_core  window request beat valid
``win_first``        in    clk_core  first beat of a request
``win_data[63:0]``   in    clk_core  window request beat
``win_ready``        out   clk_core  at least eight beats free in the input queue
``dbl_valid``        out   clk_core  doublet link beat valid
``dbl_first``        out   clk_core  first beat of a word (bits 63:32)
``dbl_data[31:0]``   out   clk_core  doublet link beat
``dbl_ready``        in    clk_core  at least eight beats free at the top
``par_tol_row[3:0]`` in    clk_core  row tolerance of the pair matcher, from ``MATCH``
``par_tol_col[3:0]`` in    clk_core  column tolerance of the pair matcher, from ``MATCH``
``par_drop_a``       out   clk_sys   high for one cycle for each layer-A hit not stored
``par_drop_b``       out   clk_sys   high for one cycle for each layer-B hit not stored
==================== ===== ========= ==============================================

``scan_in`` and ``scan_out`` are connected by the scan insertion of the layout flow. In the RTL ``scan_out`` is driven low.

Window link
~~~~~~~~~~~

A window request is a marker or a track. A marker is one beat. A track is two beats, sent in consecutive cycles. The partition holds ``win_ready`` low while fewer than eight beats are free in its input queue. The top starts a request only while its own registered copy of ``win_ready`` is high, so up to four beats can still arrive after ``win_ready`` falls. A track goes to every partition whose sector the layer-A window touches, and a marker to all four.

Beat 0 (``win_first`` high):

======= ============ ==========================================
bits    field        description
======= ============ ==========================================
63      marker       1 for an end-of-event marker, 0 for a track
62:55   tag          event tag
54:47   track        track ID (0 for a marker)
46      split        the layer-A window spans two sectors
45      empty_b      the layer-B window misses this sector
44:35   a_row_lo     layer-A window, lowest row
34:25   a_row_hi     layer-A window, highest row
24:15   a_col_lo     layer-A window, lowest local column
14:5    a_col_hi     layer-A window, highest local column
4:0     reserved     0
======= ============ ==========================================

Beat 1 of a track:

======= ============ ==========================================
bits    field        description
======= ============ ==========================================
63:54   b_row_lo     layer-B window, lowest row
53:44   b_row_hi     layer-B window, highest row
43:34   b_col_lo     layer-B window, lowest local column
33:24   b_col_hi     layer-B window, highest local column
23:13   slope_row    predicted row B minus row A, two's complement, 11 bits
12:1    slope_col    predicted column B minus column A, two's complement, 12 bits
0       reserved     0
======= ============ ==========================================

Doublet link
~~~~~~~~~~~~

The doublet link carries 64-bit words in two beats, bits 63:32 with ``dbl_first`` high and then bits 31:0. A word is a doublet (bit 55 clear), with bits 46:45 zero, or an end-of-event marker (bit 55 set). The top holds ``dbl_ready`` low while fewer than eight beats are free in its queue for that link, and the partition starts a word only while its registered copy of ``dbl_ready`` is high. The merge fills in the sector from the link number.

Marker on the doublet link:

======= ============ ==========================================
bits    field        description
======= ============ ==========================================
63:56   tag          event tag
55      kind         1
54:39   count        doublets of the event from this partition
38      drop_a       a track of the event found it lost in layer A
37      drop_b       a track of the event found it lost in layer B
36      cand_full    some track had more than eight candidates
35      bin_full     some bin read for the event had lost hits
34:0    reserved     0
======= ============ ==========================================

A partition sends every doublet of an event, then its marker, before anything of the next event.

Requests that meet
------------------

================================================ ==========================================================================================
case                                             outcome
================================================ ==========================================================================================
hit write and bank read on one slot              Cannot happen. A slot is read only once complete in its layer and written only while open, and a slot is reopened only after its release.
two readers on one bank in one cycle             Round-robin grant among the requesting readers, one word a bank a cycle. The loser repeats its request. Every word is read exactly once.
a reader wanting both banks of its layer         A reader requests one bank a cycle, so a window over two bins reads them in turn.
configuration write during traffic               A track uses either the old or the new value of all shadows, which one is free (see configuration shadows).
a rate switch during traffic                     ``clk_core`` pauses. Hits keep being stored. Nothing is lost or repeated.
a track of an event whose hits are still to come The track waits in its reader until the event is complete in both layers, or is known to be dropped.
a track of an event dropped in either layer      No doublet. The event's trailer shows the drop.
ring full when an event's first word arrives     The whole event is dropped in that layer, and its hits are counted in ``HIT_DROPS``. A slot is free for a new event within twelve ``clk_sys`` cycles (seven at full rate) after the later of its event's trailer on the readout and its trailers on both streams of the sector.
a stream 112 or more events ahead of the core    The partition keeps that layer's ring full to its writer while the layer has closed 112 or more events past the last event that the core took, or past the event of a track in a reader. New events of that stream are dropped in that layer as for a full ring, and each track still gets the outcome of its own event. After a reset, or after a stop of ``clk_core`` across a full close-record buffer, this holds from the first event after the writers' acknowledge, however long ``clk_core`` was stopped before it.
close record lost to a full close-record buffer  Can happen only when a stream carries more than eight trailers within a stop of ``clk_core`` and the eight ``clk_sys`` cycles either side of it. While ``clk_core`` runs, even a trailer in every ``clk_sys`` cycle leaves at most seven records in the buffer (four at full rate). The event is taken as dropped in that layer and its trailer shows the drop. Its hits, already stored, are not counted in ``HIT_DROPS``. When 16 or more records of one stream are lost in one stop, which a rate switch is too short for, both rings of the partition are also emptied as after a ``clk_sys`` reset, with the same acknowledge, and new events are dropped as for a full ring until the core has taken the count of the lost records, which follows the records in the buffer.
end-of-event word lost to a core reset           A later track or end-of-event word ends all earlier events in the partitions, which release their slots once no reader uses them.
end-of-event word lost with the track buffer     The core sends a marker of the event to every partition before the first word of a later event, so the event gets a trailer (see output order).
a transfer in the first cycle after a reset      Handled normally, see resets.
================================================ ==========================================================================================
