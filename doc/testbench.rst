Cebalrai-ROI testbench
======================

``cebalrai_roi_tb`` drives every port of ``cebalrai_roi`` as the link block, the readout framer and slow control would, and judges each event on the readout against its own reference model (``roi_ref_pkg``), which the ``vectors`` run holds to the Python model. The same bench serves both levels. At the partition level ``roi_sector`` is judged as ``dut.u_sector0`` inside the top.

A track may take any configuration that was current between its acceptance on the track link and its trailer, and its doublets must match one of them. Events that a reset can touch are judged as a subset of what the model gives, and every event after the recovery is judged exactly. The watchdog stops a run after 400 us of simulated time.

Runs
----

=================== ===========================================================================================
run                 content
=================== ===========================================================================================
``workload``        64 events of 32 tracks at full rate, back to back, giving the event rate and the activity
``reduced``         register map, then 26 events at the reduced rate, giving its event rate
``rate_switch``     seven rate switches under paced traffic, trailer-only events around a stop of ``clk_core``,
                    and ``rst_sys_n`` inside a stop (see below)
``reset_sys``       ``rst_sys_n`` in mid-traffic, a lost end-of-event word and a first track of tag 0x00
``reset_core``      ``rst_core_n`` in mid-traffic, and a short one while close records cross
``reset_ro``        ``rst_ro_n`` with words in the readout buffer, then ``rst_ro_n`` inside a stop (see below)
``reset_cfg``       ``rst_cfg_n`` with a read waiting, then ``rst_core_n`` with tracks waiting on the link
``ring_full``       full slot rings behind a stalled readout, and a release in mid-event
``corners``         split and empty windows, sector and row ends, full bins, more than eight candidates,
                    unequal loads and a configuration change in flight
``vectors``         the Python model's layer points, window beats and doublets
``random``          random configurations and loads, seeds 1 (full rate) and 2 (reduced rate)
=================== ===========================================================================================

Resets inside a ``clk_core`` stop
---------------------------------

When ``CTRL.rate_full`` is cleared, the clock mux deselects ``clk_pll`` on the third falling ``clk_pll`` edge and selects ``clk_sys`` on the third falling ``clk_sys`` edge after that. The bench asserts its reset one nanosecond after the first falling ``clk_sys`` edge that follows the ``clk_pll`` deselect, so most of the stop remains (61.5 ns in ``rate_switch`` with seed 1). A pulse of 2 to 9 ns and its synchronized release both fit inside the stop, so the core domain sees no edge while the other domain is in reset.

``rate_switch`` holds the hit streams back from the third event of its last block while the track link keeps offering tracks. Every reader then waits for hits, the window queues fill, and ``trk_ready`` stays low. After 40 such cycles the core has taken nothing for a long time, so the port buffer and the track buffer hold exactly the last 18 words taken on the link. The last 16 of them are marked, and ``rst_sys_n`` is pulsed inside the stop. The interface manual says that ``rst_sys_n`` empties the track buffer, so a marked track must give no doublet, and tracks taken after the reset are judged as after any ``rst_sys_n``.

``reset_ro`` stalls the framer for 1.5 us so that the readout buffer holds words, then pulses ``rst_ro_n`` inside the stop. The buffer must come back empty, so the port must offer no word of an event that was already closed on the readout.

Both cases fail on the current RTL. The core side of the track buffer and the write side of the readout buffer learn of the other side's reset only through a two-stage ``roi_sync`` on ``clk_core``, which misses a reset that starts and ends while ``clk_core`` is stopped. The partition's slot rings use a ready and acknowledge handshake for this reason. The run record of the pause reset cases gives the evidence.

Surviving mutants
-----------------

The survivors below come from the sign-off draw at each level. The partition's survivors are judged inside the top, so they are killed only by effects at the top's ports. None is killed by the current bench.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - level
     - number
     - mutant
     - verdict and reason
   * - top
     - 12
     - ``u_test_mux_core.func_select`` stuck at 1
     - Equivalent. The mutant passes ``mux_clock`` in shift mode as well, but there both mux sources are ``clk_scan`` through their own test muxes, so ``mux_clock`` is either ``clk_scan`` or low and the output is ``clk_scan`` in both cases.
   * - top
     - 19
     - bit 2 of ``x - t`` inverted in ``at_or_after``
     - Equivalent. ``8'(x - t) < 128`` reads only bit 7 of the difference.
   * - top
     - 23
     - scan bypass of ``roi_reset_sync`` stuck at 0
     - Killable only with ``scan_mode`` high. In functional operation the mux selects the synchronized reset. In shift mode the mutant holds the domain in reset, which a capture test with traffic at the ports would show.
   * - top
     - 27
     - ``u_slot_ctl.occupied`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Killable in scan mode.
   * - top
     - 95
     - ``u_reader.read_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Killable in scan mode.
   * - top
     - 97
     - ``u_writer_b.word_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Killable in scan mode.
   * - top
     - 91
     - ``reader_tag[r] == oldest_tag`` stuck at 0
     - Not equivalent. A slot of layer B in ``u_sector2`` can be released while a reader still holds a track of its event. No run reaches that case in this partition and layer. Open.
   * - partition
     - 10
     - ``u_close_a`` read pointer synchronizer stage stuck at 1
     - Not shown equivalent. The write side sees the read pointer one place off for half of the pointer values, which moves the full threshold of the close-record buffer by one entry. A record is overwritten only when eight records are unread, which needs a stop of ``clk_core`` longer than a rate switch gives. An early full loses a record as the plan allows. Open.
   * - partition
     - 101
     - ``u_doublet_out.dbl_valid`` never reset
     - Equivalent while ``scan_mode`` is low, see below. Killable in scan mode.

A register without its reset keeps its old value while its domain's reset is asserted and takes its input on each clock edge instead. ``rst_core_n`` clears the clock mux, so ``clk_core`` has no edge while the reset is asserted. Afterwards the reset synchronizer holds the domain in reset for two more ``clk_core`` edges. At the first of these, ``occupied`` loads zero (the slot ring clear is high while ``core_ring_ready`` is reset), ``read_valid`` loads the arbiter grant (zero, since no reader requests in reset) and ``dbl_valid`` loads zero (its inputs are all reset registers). The top's own port registers release on the same edge as the partition's, because both synchronizers see the same reset and clock, so none of them samples the stale value. ``clk_sys`` keeps running through ``rst_sys_n``, and ``word_valid`` loads the relay's valid, which is in reset, at the first edge. In scan mode the synchronizers are bypassed, so a reset pulse without a ``clk_scan`` edge leaves the stale value in place at the release. Killing these mutants needs a run with ``scan_mode`` high and ``scan_en`` low that does exactly that and then carries traffic on ``clk_scan``. The bench has no such run yet.
