Design review
=============

The plan was reviewed before design work started, by reviewers who had only the requirements and the plan and who worked concrete cases through it. A second reading of the plan and the requirements added five cases (S1 to S5). Each fault below is listed with its failing case, its severity, the fix now in the plan and the test or run that covers it. Test names are the testbench's runs (``+test=NAME``) and the protocol models of the models chapter.

Faults found in the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - First request of a track at 115 MHz, slow corner: request clock-to-Q, grant and address mux, ``B_MEN`` setup, then the SRAM access, bank select and setup add up to about 9.5 ns in an 8.695 ns cycle.
     - blocker
     - The request register is loaded in cycle 7, grant and address mux are combinational in cycle 8 and sampled by the SRAM, and the read lands in the candidate register at the end of cycle 9. Candidate registers are placed between their two banks.
     - slow-corner timing of ``B_DOUT`` to the candidate registers in full mode; RTL assertions of the latency to the first bank request
   * - R2
     - The first event tag after reset is 0x0D, or the ring is full while ``ro_ready`` is held low. A slot chosen by the tag's low bits while the pointers count ring positions deadlocks the reader or matches tracks against another event's hits.
     - blocker
     - A slot is a ring position that stores its event's tag. Tracks find their slot by tag. Close records tell a dropped event from one still to come. After a reset a writer discards up to the next trailer.
     - slot ring model; ``ring_full`` run (first tag with bit 3 set, ``ro_ready`` held low)
   * - R3
     - The west strip beside ``u_sector0`` would carry both west partitions' links, about 600 wires, in 180 um.
     - blocker
     - Layer-B hit pins on each partition's inner edge, routed down the central channel. Doublets in two 32-bit beats, a narrow configuration and status bus, side strips of about 200 um.
     - the top's global route with the partitions' abstracts, with no overflow
   * - R4
     - Events 0x25 and 0x26 back to back, with partitions closing 0x25 at different times. A free round-robin merge forwards 0x26 doublets ahead of the 0x25 trailer.
     - serious
     - Each partition sends all doublets of an event and then its marker before anything of the next. The merge stops each link at its marker until the trailer is written.
     - reader pipeline model; ``unequal`` run, whose scoreboard checks the order
   * - R5
     - Event 0x30 has no track in sector 3, whose layer-B hits trail the end-of-event word by 25 ``clk_sys`` cycles. A release on the marker alone passes the fill pointer.
     - serious
     - A slot is released only when its event is closed in both layers, its end has been seen in the core and no reader holds one of its tracks.
     - slot ring model (release never passes a fill position); ``trailing`` run
   * - R6
     - A chain flush shifts through the rate-select register, so the glitch-free mux holds ``clk_core`` low for several shift clocks.
     - serious
     - A ``clk_scan`` test mux on ``clk_core`` after the clock mux. The shift mode's case analysis is on ``scan_mode`` and ``scan_en`` only.
     - scan shift simulation on the final netlist, with patterns that toggle the rate select
   * - R7
     - ``rst_ro_n`` alone during streaming. A core-side pointer cleared from a ``clk_ro`` synchronizer leaves reset at a random ``clk_core`` phase.
     - serious
     - One synchronizer for each foreign reset that a crossing brings into a domain. No port accepts a transfer until both sides are out of reset.
     - ``reset_ro``, ``reset_sys``, ``reset_core`` and ``reset_cfg`` runs; sign-off crossings check
   * - R8
     - ``rst_cfg_n`` pulsed at full rate returns the rate select to reduced while the core's shadows keep old settings.
     - serious
     - ``rst_cfg_n`` returns all configuration to reset values. Every shadow reloads whenever either of its domains leaves reset.
     - ``reset_cfg`` run (``rst_cfg_n`` and then ``rst_core_n`` in mid-traffic)
   * - R9
     - A 50% ``clk_pll`` at the slow corner through a test mux, an AND and an OR gives a low phase of about 4.2 ns at the registers.
     - serious
     - Every mux on the ``clk_core`` path is two levels of NAND gates. Distortion budgets of 20 ps to the tree root and 28 ps in the tree.
     - rate-switch simulation on the routed netlist at slow and fast delays; summed rise and fall delays in the clocking tables
   * - R10
     - Two readers, reader 0 on a window over bins 4 and 5, requests both banks of its layer in one cycle and gets two words for one candidate register.
     - serious
     - One word a cycle a reader, from one bank of its current layer.
     - reader pipeline model; ``workload`` event cycles; ``edges`` run (both banks of a layer in one window)
   * - R11
     - The rate-switch run at a 1 MHz trigger in reduced mode for more than about 14 us fills the ring and loses hits.
     - serious
     - The reduced-mode rate is stated (417 kHz with two readers, 556 kHz with three), and the switch tests offer less than that at reduced rate.
     - ``reduced`` run, which prints its event cycles; ``rate_switch`` traffic profile
   * - S1
     - Both layers hold events 0 to 7. Layer A drops event 8, layer B stores it after a release. With one release rule for both layers, B's slot of event 8 is never released, or A's event 9 is freed before its tracks read it.
     - serious
     - Each layer has its own release pointer. A stored slot is released when its event is closed in the other layer, stored or dropped.
     - slot ring model; ``ring_full`` run
   * - S2
     - The last closed tag and the fill pointer cross through separate synchronizers, so the core can see an event closed before it sees it stored, and reports a false loss.
     - serious
     - The tag and the outcome cross together as one close record in a Gray-pointer FIFO.
     - slot ring model
   * - S3
     - A core reset loses the end-of-event words of events 20 and 21. Event 21's slot waits for a marker that never comes, and the ring fills for good.
     - serious
     - A track or marker of a later tag ends every earlier event in the partition.
     - slot ring model; ``reset_core`` run (recovery of later events)
   * - S4
     - A foreign reset, asserted asynchronously, clears the running side of a crossing between its clock edges, so ``ro_valid`` falls at any time in the ``clk_ro`` cycle.
     - serious
     - A foreign reset reaches a domain through a synchronizer and clears that side synchronously. Pointer synchronizers have one stage more than the reset's.
     - ``reset_core`` run; sign-off crossings check
   * - S5
     - Tracks accepted just after a core reset are extrapolated with power-on radii, because ``trk_ready`` waits only for the track buffer.
     - serious
     - ``trk_ready`` stays low until every shadow has reloaded after a reset.
     - ``reset_core`` run with non-default radii and a track waiting when the reset ends

Clock distribution
------------------

The clock distribution was redesigned after the first routed builds of the top (buffered trunks and an H to clock pins on the partitions' inner edges, strong buffers at the mux outputs, buffer stages in place of delay cells). The changed plan was given with the requirements to a reviewer with no part in it before the top was built again. The partition was rebuilt with its clock pins moved while the review ran. The reviewer recomputed the insertion, skew and channel budgets and found them sound (3.70 ns at slow and 1.55 ns at fast to the partitions' registers, about 0.54 ns of the 0.6 ns skew, about 145 of 250 tracks in the central channel). The faults found are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The duty-cycle budget counted only the seven buffers to a partition. The branch to the east end of the north strip has about eleven trunk stages and five matching stages, and a west-strip group needs about thirteen matching stages, so at 2 ps a buffer either path loses about 65 ps of phase and reaches 4.283 ns.
     - serious
     - The budget is counted along each path. The kit's tables show that ``sg13g2_buf_4`` loses 25 to 37 ps of high phase a stage on short nets, while ``sg13g2_buf_2`` loses 2 ps and ``sg13g2_buf_16`` gains 3 ps, so the matching stages are ``sg13g2_buf_2``, whose error partly cancels the trunk's. The partitions' trees still use ``sg13g2_buf_4`` and ``sg13g2_buf_8``, so the tree share is measured rather than budgeted.
     - rate-switch netlist simulation at slow and fast delays, at the registers of every group
   * - C2
     - Matching stages scale between corners by about 2.5 and a partition's tree by 2.31, so a west-strip group matched to 3.70 ns at slow arrives about 0.05 ns early at fast, outside the plan's 0.04 ns rule, and hold on the links into the partitions loses that much at fast.
     - minor
     - None in the matching, which is done at the slow corner. The error at fast stays within the skew limit, and hold on the links at fast is repaired by the flow and read by sign-off.
     - sign-off hold at the fast corner; ``make check-clocks`` at fast
   * - C3
     - In shift mode ``clk_scan`` enters ``clk_core`` at its test mux, two nand stages before the root, but enters ``clk_sys`` ahead of the four-stage replica, so ``clk_sys`` leaves lag ``clk_core`` leaves by 0.50 ns at slow and 0.20 ns at fast, and a shift path from ``clk_core`` into ``clk_sys`` without a lockup latch needs about 0.35 ns of data delay at fast.
     - minor
     - The replica's last two stages are a copy of the core test mux, which takes ``clk_scan`` in scan mode, so both roots see the same two stages in every mode. The replica's output is the same clock as before in either mode. A chain changes domain by its functional clock, and gets a lockup latch there.
     - sign-off hold in shift mode; ``make check-flat-timing`` in shift mode
   * - C4
     - The plan gave two duty-cycle budgets (48 ps split 20 and 28, and 47 ps split by stage).
     - minor
     - One budget of 47 ps, under the clock distribution.
     - none needed

Clock distribution with inverter pairs
--------------------------------------

The rate-switch netlist run missed the 4.3 ns phase on the buffer trunk, so the trunk, the matching stages and the partition pin drivers were changed to inverter pairs and the clock muxes were anchored together. The changed plan was given with the requirements to a reviewer with no part in it before any routed build. The reviewer found the stage sums (4.08 ns at slow and 1.99 ns at fast), the insertion with 5% on-chip variation (about 4.28 ns) and the skew shares sound, and every path described with an even number of inversions. The faults and risks found are listed below. D1, D6 and D7 are fixed in the tree stage, where the run record cebalrai_roi, clock duty at the tree stage, gives the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The pin-matching hold fix puts an ``sg13g2_buf_4`` (or ``buf_2``, ``buf_1``) on the earlier partition pin after its ``sg13g2_inv_16``. One ``buf_4`` on a clk_core pin moves it from -13 to -16 ps to -38 to -53 ps, about 4.27 to 4.29 ns at the gated registers, and moves one pin alone against the 0.05 ns pin agreement.
     - serious
     - Fixed in the tree stage. A clk_core pin never takes a cell. Where clk_sys is the earlier pin, the clk_sys groups of all four partitions take further ``sg13g2_inv_2`` pairs of matching stages together. Where clk_core is the earlier pin, hold is met on the data side, by the partition's margin at its crossing registers.
     - ``make check-clock-duty`` on the tree stage's database, whose case with a buffer on a clk_core pin must fail; the tree stage's log of the pin differences; rate-switch netlist run
   * - D2
     - In reduced mode the two clocks part at the clk_sys test mux, and each then has about 2.48 ns (slow) or 1.28 ns (fast) of its own stages to the pins. On-chip variation of 5% each way takes about 0.25 ns (slow) and 0.13 ns (fast) off hold between them, which the partition never saw. The partition was also signed off behind an ``sg13g2_buf_2`` driving cell, and behind an ``sg13g2_inv_16`` its clk_core to clk_sys offset falls from about 0.29 ns to 0.20 ns at slow.
     - serious
     - The partition's constraints drive its clock pins as the top does and keep a hold uncertainty between the two clocks of the top's variation share plus the pin tolerance, which its repair then meets at the synchronizer inputs.
     - flat timing in reduced and shift mode, both corners, both directions at every crossing register
   * - D3
     - The ECO stage's clock matching skips inverters, so it never takes a pair out, adds ``sg13g2_buf_2`` or ``buf_16`` stages (about +4 ps each), puts them between the two inverters of a partition's pin driver on one partition only, and still assumes that a match at slow holds at fast, while the slow to fast ratios now differ (about 1.8 for a trunk stage, 2.1 for an ``inv_2`` pair, 2.2 for the partition's tree).
     - serious
     - The ECO adds and removes ``inv_2`` pairs ahead of the pin-driver pair, with the same count on all four partitions, and rechecks both corners on extracted parasitics.
     - ``make check-clock-duty`` on the post-ECO database; rate-switch netlist run on the post-ECO netlist
   * - D4
     - The duty window at the partition pins (-26 to -7 ps at slow) is met only on placement estimates, and no check reads it. Summed from the plan's table, the path to a partition pin spans -39 to +6 ps.
     - serious
     - A check on the routed and post-ECO parasitics that reports each pin's high-phase change against its window at slow and fast.
     - ``make check-clock-duty``, at slow and fast
   * - D5
     - The top's own groups have no budget. North and east branches take about eleven trunk stages, west groups 25 to 30 ``inv_2`` pairs, and neither the ``sg13g2_slgcp_1`` gates nor the cell of the repeaters on gated nets is in the table. The least phase on estimates is 4.317 ns.
     - risk
     - The repeater cell is named as an inverter pair, and the phase is measured at every group root.
     - ``make check-clock-duty``, at every group buffer and clock gate
   * - D6
     - The clk_sys test mux drives the clock mux's nand, the replica's first nand and an ``sg13g2_buf_1``, not one stage and a ``buf_2`` as the plan says, and neither it nor the replica is anchored with the muxes, so the two roots can differ by corner.
     - risk
     - Fixed in the tree stage. The test muxes, the clock mux, the replica and the root buffers stand in chain order in fixed rows beside the clock ports. The clk_sys test mux drives the clock mux's nand, the replica's first nand and the select path's ``sg13g2_buf_1``, as the plan now states.
     - clk_sys arrival at both roots, both corners, reduced and shift mode; ``make check-clock-duty`` for the muxes' share of the phase
   * - D7
     - The tree stage releases the pairs just before repairing clock nets longer than 450 um, the planned stage spacing, so a net estimated just over it takes a buffer of the tool's choice. An inverted partition clock would still pass timing as half-cycle paths at the lower rates.
     - risk
     - Fixed in the tree stage. The trunk's and pin drivers' pairs and their nets stay fixed through that step, whose limit is 500 um, 50 um above the stage spacing, and a pair's net beyond it stops the stage. A check counts the inversions from each root to every sink after the tree stage, the ECO and in the final netlist.
     - ``make check-clock-duty`` on the tree stage's and the post-ECO databases and on the sign-off netlists
   * - D8
     - The muxes' gating checks are never timed, because case analysis fixes both selects in every mode, and the switch simulation runs without on-chip variation.
     - risk
     - One timing run with the selects free reports the select to nand gating margins.
     - that run
   * - D9
     - Matching at slow only leaves a west group of about 27 pairs about 0.08 ns ahead of the partitions at fast, and the plan gives one partition insertion both with and without variation.
     - minor
     - None in the matching, which stays within skew. The plan's figure is stated once.
     - ``make check-clocks`` at fast

Faults found in the design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - ``ro_ready`` is held low for 200 events or more at the trigger rate. The hit streams keep closing events while ``trk_ready`` is low, so the last closed tag runs 128 or more events past the oldest track in the core, and an 8-bit tag names the wrong event. Tracks of dropped events wait, read a later event's slots, or hang the readout.
     - blocker
     - Each layer keeps a 32-bit lead over the track side, from which drops and releases are judged. The writer's release pointer is held while a layer leads the oldest event in the core by 112 events or more, so that stored slots stay within reach of their 8-bit tags (plan, section Slot ring).
     - ``ring_full`` (its long readout stall) and ``readout_stall``
