# Cebalrai-ROI

Cebalrai-ROI is the region-of-interest selector of the vertex-detector data concentrator. It extrapolates each track, given as helix parameters, to two pixel layers, reads the hits inside a window around each extrapolated point from SRAM event slots, pairs layer-A and layer-B hits along the track's slope and sends the pairs to the readout framer as 64-bit doublets, each event closed by a trailer. It is built in IHP SG13G2 at a 115 MHz core clock, as one hardened partition (`roi_sector`, placed four times) under a top (`cebalrai_roi`), with 18 SRAMs, in three modes (full, reduced, shift) on one layout.

**Status: the current RTL is laid out and signed off at both levels (SIGNOFF PASS with `signoff run --release`), with four project checks open.** The slot control judges drops and releases from a 32-bit lead of each layer over the track side and holds the writers back while a layer leads the oldest event in the core by 112 events or more (commit f616214, run record `runs/cebalrai_roi-bench-2.rst`). It keeps those leads through a reset of one domain alone, and only a start, with `rst_core_n` and `rst_sys_n` low together, clears them (commit 6622d87, run record `runs/cebalrai_roi-bench-3.rst`). The writers count the trailers that find their close-record buffer full and send the count through the buffer as flagged byte entries, a count of 16 or more empties the partition's rings and holds them full to the writers until the slot control has taken it, and the writers' acknowledge after a reset has one round again, within seven `clk_sys` and six `clk_core` cycles (commits eee4041 to d25bab4, run record `runs/cebalrai_roi-bench-5.rst`). A `clk_core` stop of any length, with or without a reset after it, so keeps the leads exact. The bench passes every run on this RTL, with a `clk_pll` that comes back by itself after 300 to 700 trailers (`pll_return`) and the acknowledge cases. The partition `roi_sector` was built again on it (route 12, run record `runs/roi_sector-route-12.rst`) and places at 54.9%, within the utilization check. It passes `signoff run --release` at 4608ffc (SIGNOFF PASS, 30 checks, the lock and the record compared), with setup +0.056 ns and hold +0.042 ns. The top `cebalrai_roi` was built on it from an empty build folder (route 12, run record `runs/cebalrai_roi-route-12.rst`). Its ECO makes its repairs in one pass on the route stage's routes, its antenna pass drives a gate that has no larger size through a buffer, and its closing pass spreads the buffer chains of near-critical paths that wander round the partitions along the shortest way. The top passed `signoff run --record` at 043355b (SIGNOFF PASS, 30 checks, DRC and LVS with the kit's decks included), with +0.109 ns of setup at the least flip-flop, hold +0.053 ns and 720,192 um2 of cells, and those figures are now the record in `runs/signoff.csv`. `signoff run --release` at 9906913 on the same build then gave SIGNOFF PASS (31 checks, the lock and the new record compared). Of the project's checks on that build, flat timing, utilization, four-state simulation, scan, the hand-off views with the model check and the pin check pass. Four items stay open, each in `signoff/pending` with its figure: the `clk_core` skew across the levels (0.690 ns against 0.6, from one leaf buffer of the tree), the netlist simulation of the rate switch, the static clock-duty check, and timing on the kit's own standard-cell views (revision 0.1.4). Since 20fb53b the top's tree stage moves a sink that the tree builder left more than 150 um from its leaf buffer to a nearer leaf, which takes the late register off its repair buffer, and gives the matching chains of the groups that it measures short of high phase pairs that return it. Route 13, the top built with that stage (run record `runs/cebalrai_roi-route-13.rst`), had routed with 0 violations and was in its ECO when this was written, so no sign-off run or project check has read it. Route 12, built with the flow files of 043355b and signed off at 9906913, is the layout of record, and the pending rows keep its figures. Release 1.0 (commit 114aa84, `runs/release-1.0.rst`) is the last tagged release, and it carries the slot-control faults that the current RTL mends. Rows of the table below marked route 8 are release 1.0's.

**RTL freeze** is declared at commit 67d9726. A later RTL change needs a reason from a sign-off report, a review or a failing test, named in its commit. Eleven have been made since:

| commit | change | reason |
|---|---|---|
| af09bbf | three simulation assertions (the partition's bank-request latency, the top's router latency) are held off until the synchronized reset has cleared their registers | gate-level simulation from random starts failed on them before reset; no synthesized logic changes |
| 75fe3c3 | the readout buffer's Gray pointer synchronizers have three stages, as the plan's reset scheme needs | the crossings check found two |
| 21be600 | the track buffer and the readout buffer clear both sides through the slot rings' reset handshake | the bench's `rate_switch` and `reset_ro` runs found that a reset inside a `clk_core` stop was never seen (run record cebalrai_roi bench 1) |
| 214c3c7 | the router closes an event that lost its end-of-event word with a marker of its own before the next event's first window | the bench's `rate_switch` run: doublets of such an event reached the readout after the next event's |
| 6d70ed9 | the track buffer's FIFO output is registered | top sign-off of the third build: full-mode setup -0.186 ns from the FIFO's read pointer to the extrapolator's input register |
| bab3243 | the router's tag compare for that marker is registered one cycle ahead from both tags' next values | the third routed top left the router's window registers +0.100 ns at slow, and the compare adds about 0.8 ns ahead of their selects |
| f616214 | the slot control keeps a 32-bit lead of each layer over the track side and holds the writers' release pointers at a lead of 112 events | the bench's long readout stall (`ring_full`, `readout_stall`): tracks of dropped events matched a later event's slots or hung the readout once the streams ran 128 events ahead (run record cebalrai_roi bench 2) |
| 6622d87 | the slot control keeps its leads, last take and last records through a reset of one domain alone, and a start synchronizer (`u_reset_start`) clears them only while both resets are low | the bench's `reset_core_stall` (carried by `reset_core`): a `clk_core` reset with the streams 175 events ahead of the track link restarted the lead at -81 and released every slot stored after the reset (run record cebalrai_roi bench 3) |
| 9c534dc | the writers count the trailers since each layer's last written close record, the close-record FIFOs are cleared only by a start and drained into the leads during a ring clear, and the counts are handed to the slot control in a second round of the reset handshake before the ring opens | the bench's `pll_loss` and `reset_core_hold`: a `clk_core` stop across 460 or 538 trailers left each lead short by a multiple of 256, so tracks read other events' hits or the block stopped (run record cebalrai_roi bench 4) |
| b9867e4 | `keep_hierarchy` on the wrappers of SRAMs, clock gates, synchronizers and FIFOs, for the partition's synthesis as one | the floorplan check: synthesized unit by unit, the partition with 9c534dc placed at 56.0% utilization (run record roi_sector route 11); no logic changes |
| eee4041, 072046d, 8b7bea4, d25bab4 | the writers' count of trailers without a record crosses through the close-record buffer as flagged byte entries, written as it has room; a count of 16 or more clears the partition's rings once and holds them full to the writers until the slot control has taken it (`u_count_hold`); the second handshake round is gone, so the writers' acknowledge has one round again; a marker entry separates the records written before the writers left their clear | the bench's `pll_return` (a `clk_pll` back by itself after 300 to 700 trailers) and the acknowledge cases at seven `clk_sys` and six `clk_core` cycles, which fail on b96ff63 (run record cebalrai_roi bench 5); eee4041 placed the partition at 55.2% and failed `rate_switch` and `reset_core`, which the later commits mend |

The route 12 partition and top were made by `make` in one build folder begun empty, and the top's antenna and closing passes ran again in it at the commits named in its run record. No single `make signoff` has run from an empty folder to its end in one go (see the known weaknesses). The flow files at 20fb53b and later build route 13's tree stage; route 12 was built with those of 043355b, and `git checkout 043355b -- flow` rebuilds it.

![routed partition, route 12 on the current RTL](runs/roi_sector_finish.png)

![routed top, route 12 on the current RTL: four partitions and the two readout SRAMs](runs/cebalrai_roi_finish.png)

## Targets and results

Each figure names the run that made it. Bench, partition and top rows are of the current RTL (route 12 at both levels); release 1.0's figures are in `runs/release-1.0.rst` and `runs/cebalrai_roi-route-8.rst`.

| target | limit | measured | run |
|---|---|---|---|
| event rate, full mode, 32-track events | at most 115 core cycles an event | 95 (94.82, set by the track link) | bench `+test=workload` |
| reduced-mode rate | stated in the plan | 71.4 core cycles an event (560 kHz) | bench `+test=reduced` |
| bench on the RTL, both levels | every run passes | every run passes at both levels (sign-off `bench`: 16 of 16 items at the partition, 19 of 19 at the top); `ring_full` ends with a 300-event readout stall in which streams run about 285 events ahead of the track link; `reset_core` has a core reset at the end of a 240-event stall with the streams 178 events ahead, `rst_core_n` held for 538 trailers and released among trailers sent alone, a start in which the core takes the first event before the streams' first trailer, and a trailer 3 ns after the writers' acknowledge bound at both rates; `reset_sys` has the same bound cases; `reset_cfg` loses `clk_pll` at full rate for 460 trailers and recovers, then loses it for 300 to 700 trailers with `clk_pll` back by itself before the recovery | `make bench` at f1bc6f9 |
| coverage, lines and branches | 90% | passes at both levels | sign-off `coverage` |
| mutants | 85% of 30, 70% of 20 control | passes at both levels: 96.7% at the partition (95% of the control draw; survivor 98 needs a stop of 2^24 trailers, and the slot control's unit test kills it), 86.7% at the top (90% of the control draw; survivors 14, 27, 95 and 98 argued equivalent in the testbench manual) | `make bench` at f1bc6f9 |
| partition sign-off | SIGNOFF PASS | **SIGNOFF PASS** on the current RTL with `--release` (30 checks, DRC and LVS with the kit's decks included, the lock and the record compared); the `--record` run before the last ECO failed slack at -0.016 ns | route 12 (`runs/roi_sector-route-12.rst`), `--release` at 0e2216a and again at 4608ffc |
| partition setup, slow corner, 115 MHz | slack at least 0 | +0.056 ns (sign-off, extracted) | route 12, `--release` at 0e2216a |
| partition hold, all corners | slack at least 0 | +0.042 ns worst (sign-off) | route 12, `--release` at 0e2216a |
| partition DRC and LVS (kit decks) | no error | pass, pass | route 12, `--release` at 0e2216a |
| top global route | no overflow | 0 overflow (5.42 m, 37,423 nets) | route 12, `runs/cebalrai_roi-route-12.rst` |
| top detailed route | no violation | 0 router violations and 0 antenna violations after the closing pass; sign-off `routing` and `antenna` pass | route 12, `--record` at 043355b |
| top setup, slow corner | slack at least 0 | 0 at the lockup latch `scan_lockup_1_0`, which borrows; +0.109 ns at the least flip-flop (`u_merge/dbl_ready[0]`), full mode, sign-off | route 12, `--record` at 043355b |
| top hold, every mode | slack at least 0 | +0.053 ns worst (fast; sign-off) | route 12, `--record` at 043355b |
| top slew, capacitance | no miss | none at any corner (sign-off `electrical`, 28 items) | route 12, `--record` at 043355b |
| clk_core insertion and skew across the levels | below 5.1 ns, skew 0.6 ns | **fails** at slow: 4.223 ns, skew 0.690 ns (one register behind a leaf buffer of the tree); fast 1.927 ns, 0.364 ns | `make check-clocks`, route 12 |
| clk_sys skew across the levels | 0.8 ns | 0.511 ns (slow), 0.238 ns (fast); insertion 4.016 ns | `make check-clocks`, route 12 |
| clock slew | 150 ps | passes (sign-off `clocks`, 33 items) | route 12, `--record` at 043355b |
| flat timing of both levels, every mode and corner | slack at least 0 | passes: setup 0 at the lockup latch (full, slow), hold +0.178 ns (slow) and +0.022 ns (fast) | `make check-flat-timing`, route 12 |
| partition utilization and channels | 53%, channels at most 60 um | 54.9% (538,133 of 980,619 um2), within the check's 2 points; channels 60.00 and 59.64 um | `make check-utilization`, route 12 |
| rate switch on the routed netlist | no clk_core phase under 4.3 ns, no hit lost or repeated | **fails**: RTL passes (4.347 ns); slow netlist: 4.268 ns at the top's registers, 4.228 to 4.258 ns in the partitions; fast netlist: 4.298 ns at the top's registers, 4.278 to 4.298 ns in the partitions | `make check-rateswitch`, route 12 |
| clk_core duty from static timing | 47 ps from a 50% source at every group root; partition pins in their window | **fails** at slow by 2.2 ps (4.298 ns at `u_test_mux_core_root_west_1_buffer`); fast passes | `make check-clock-duty`, route 12 |
| timing on the kit's own cell views (revision 0.1.4) | as above | **fails**: flat setup -0.486 ns, hold -0.119 ns (slow) and -0.186 ns (fast); clock duty -48.5 ps; rate switch 4.267 ns at slow | `make check-kit-views`, route 12 |
| four-state simulation | no output, register or readout word unknown after reset | passes, RTL and netlists | `make check-fourstate`, route 12 |
| scan shift through ten chains | every bit | all ten chains shift intact (27,615 scan flops) | `make check-scan`, route 12 |
| hand-off views and their checks | every view; models agree with the netlist; pin order as specified | `make handoff-views-cebalrai_roi`, `make check-models` (18 models, each within the check's 0.030 ns) and `make check-pins` pass (each check's bad cases fail, as they must) | route 12, on the `--record` run's netlists and parasitics |
| top DRC and LVS (kit decks) | no error | pass, pass | sign-off `drc`, `lvs`, route 12, `--record` at 043355b |
| top sign-off | SIGNOFF PASS | **SIGNOFF PASS** with `--release` (31 checks, DRC and LVS with the kit's decks included, the lock and the record compared) | route 12, `--release` at 9906913 |

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS counts as signed off.

## Known weaknesses

These were found by tests, probes or reasoning and are not closed:

- The top's last setup paths are closed after routing, not at placement. The router's logic stands in the west channel, and its window registers and the partition pins they feed are spread over the die, so the paths to `u_sector3` cross it. The repair at placement and global route spaces buffers on the straight line across the partitions, and legalization moves them to the nearest free rows, which can be on the far side. On route 12 two such chains ran 11.1 and 10.4 mm for ways of 3.8 and 3.6 mm, and sign-off read setup -0.533 ns at `u_router/win_data[205]`, the path that also failed the customer's clean build of 75c8a49. The closing pass now spreads such chains along the shortest way round the blocks (`flow/cebalrai_roi/eco_chains.tcl`), and the least flip-flop slack is +0.109 ns (`u_merge/dbl_ready[0]`, which still takes one stage of useful skew from the ECO). Placement and the buffering before routing still do not see the partitions as blockages.
- Long nets that detailed routing takes round the partitions are repeated by the ECO along their own routed wires (up to 5.4 mm for 0.74 mm between the pins); the channels' congestion that sends them round is not cured, and the repeaters add delay on those detours.
- The ECO's antenna pass gives a gate that the rounds of diodes leave over an antenna ratio a larger size of its kind, or, where its kind has none (delay cells, scan flops), a buffer with gate area enough in front of it. On route 12 two gates took buffers (`hold18695/A`, 291.6 against 200, and `u_hit_relay/entry_a_data[70]/D`, 231.1).
- The duty-cycle budget of `clk_core` (47 ps) is not met: the slow netlist run of the rate switch reads 4.268 ns at the root and down to 4.128 ns at the registers, almost all short low phases, because the trunk's and the partitions' buffer stages each shorten the low phase by 3 to 8 ps. A redesign of the distribution with inverter pairs, the ECO's matching with `sg13g2_inv_2` pairs and a check of each stage's duty from static timing (`make check-clock-duty`) stand on the branches `candidate` and `duty-comp`. On the tree stage's estimates the check passes at both corners, but no routed top with them has been simulated (`runs/cebalrai_roi-cts-4.rst`, `runs/cebalrai_roi-eco-clock-1.rst`). The first route stage on that tree sent a `clk_sys` trunk net round two partitions and stopped in hold repair at -3.847 ns. On the branch `next` (duty-comp with the main line merged in), every trunk net gets a routing rule of double spacing before global routing. That kept all 117 trunk nets in their box, and the flow's route stage then began hold repair at -0.166 ns and ended setup repair at +0.003 ns (`runs/cebalrai_roi-grt-trunk-1.rst`). That build was stopped in detailed routing's last iterations (12 violations), because a top's route stage takes longer than the time left. Markers of the trunk nets' Metal2 wires made up 37 of the 122 at its tenth iteration, so the rule now keeps Metal2's own spacing. That rule still keeps every trunk net in its box on a trial global route (`runs/cebalrai_roi-route-tail-2.rst`). The clean run of `next` has since finished its route stage with the Metal2 change (0 router violations, `runs/cebalrai_roi-route-6.rst`), and its ECO and a closing pass (`runs/cebalrai_roi-route-7.rst`). On the release 1.0 top (route 8, the same trees), with the standard-cell views that sign-off reads, the netlist run of the rate switch reads 4.347 ns at the root, 4.288 ns at the top's registers and 4.228 ns in the partitions at slow (4.278 and 4.258 ns on the kit's own views): still short of 4.3 ns, by the partitions' own trees and the top's register trees.
- Four mutants of the top's draw survive and are argued equivalent in the testbench manual: 27 (`occupied` never reset) and 14, and 95 and 98 while `scan_mode` is low. The partition's mutant 98 (the fourth byte of a lost-trailer count misplaced) survives the bench, which cannot make a stop of 2^24 trailers; only the slot control's unit test kills it. The kill of mutant 99 rests on one event of the long readout stall (testbench manual).
- The core can take up to two tracks that were in the track buffer in its first two cycles after a `clk_core` stop in which `rst_sys_n` was pulsed, because its side of the handshake keeps a plain synchronizer on `clk_core`.
- The slot control's lead, added for the long readout stall, and the writers' trailer counts cost about 27,000 um2 of placed cells in each partition. Synthesized unit by unit, as up to route 10, the RTL of 9c534dc placed at 56.0% utilization, over the 2 points that the floorplan check allows around the plan's 53%. The partition is therefore synthesized as one, with only the wrappers kept as modules. The current RTL places at 54.9% (538,133 um2, run record roi_sector route 12), 0.1 point inside the check; its first form, with the counts in registers beside the close-record buffers, placed at 55.2%. The outline is at its die-area goal and cannot grow. The 32-bit lead is exact up to 2^31 events between the streams and the track link, and the writers' hold at 112 events drops new events that a ring with free slots could have stored, in the recovery after a readout stall or a `clk_core` stop of more than about 112 events (plan, section Slot ring).
- A `clk_core` stop in which 16 or more close records of one stream are lost empties that partition's rings even without a reset, as a `clk_sys` reset does, so events stored before the stop are dropped, and new events are dropped until the slot control has taken the count. A rate switch is too short for that. The writers release the count's flag only once they see their close-record buffer empty, so a stream whose trailers follow each other every few `clk_sys` cycles after such a stop keeps the rings full until they space out (reasoned, not simulated).
- Below 16 lost records the slot control chooses the release pointers at the end of a clear without the records and counts still in the buffer, so the writers' hold can start up to about 23 events late after a reset inside a long `clk_core` stop, within the margin that keeps tags apart (plan, section Slot ring); no bench run places a lead so near the hold at such a reset.
- The bench judges the writers' acknowledge bound (seven `clk_sys` and six `clk_core` cycles) with a trailer 3 ns after it, after `rst_sys_n` and `rst_core_n` pulses at both rates. How early the acknowledge comes on the current RTL has not been measured by moving the trailer; on eee4041, whose handshake is the same apart from the core's extra cycle after its own reset, it came 97 to 147 ns before the bound (run record cebalrai_roi bench 5).
- The partition's ECO repairs setup by sizing and pin swaps only, because rebuffering inside its incremental global route stopped the session with RSZ-0074 on route 11 and buffer removal crashed it on route 12. Sign-off reads the reader's request path about 0.12 ns worse than the ECO leaves it, so the repair keeps 0.25 ns and reaches only +0.109 ns in its own view; sign-off then read +0.056 ns. `runs/signoff.csv` holds the partition's figures of the record run before that last ECO (setup -0.016 ns), within 2% of the final build's.
- A `clk_core` reset whose assertion falls within a setup or hold window of a `clk_core` edge that carries a take or a close record can leave a slot-control lead wrong until the next start, because the registers that carry the take or record are cleared asynchronously while the lead registers keep their state. No simulation shows it, and none was tried (run record cebalrai_roi bench 3).
- A `clk_core` reset while the streams run far ahead leaves the leads large, so the writers drop every new event until the track link has caught up to within 112 events, as after a long readout stall.
- The tree stage splits a trunk net that legalization stretches past 480 um (`clock_trunk::split_long`). On the rebuilt top one clk_sys net in the north channel took such a stage, which route 8's trunk did not have, and its effect on the clock duty has not been measured.
- No `make signoff` from an empty build folder has been run to its end in one go. On route 12 the top ran from an empty folder through its ECO in one go (2 h 15 min at eight threads, 70 minutes of it detailed routing), and its antenna and closing passes ran again at later commits after the fixes named in its run record. Route 8's top took about seven hours at four threads, over two of them in detailed routing's last iterations at the north-west corner of `u_sector0`, where the partition's abstract leaves a 3.56 um band open along its north edge (`runs/cebalrai_roi-route-tail-1.rst`, `runs/cebalrai_roi-route-tail-2.rst`, `runs/cebalrai_roi-route-6.rst`). A route stage is stamped only at its end.
- The top's ECO sessions end their incremental global route after 5 rounds of congestion repair and let the overflow stand (`flow/cebalrai_roi/eco_grt.tcl`), since the stock 50 rounds ran for over 75 minutes on one thread on the route 9 top; detailed routing then resolves the 3 edges over capacity. In that reroute the router switched off the double-spacing rule of three clock trunk nets (`u_test_mux_core_root_trunk_38_net`, `_57_net`, `u_test_mux_sys_root_trunk_89_net`, GRT-0273), whose rerouted pieces now keep only the layers' own spacing. The rule's effect on those nets' delay has not been measured. On the route 10 top the same shortened route left `net18479` straight across `u_sector0`, whose abstract blocks every routing layer, and the first antenna round's detailed route kept that Metal3 short from its 7th to its 64th iteration. A net left across a partition is now routed again on its own with 30 rounds, and one still across stops the session (run record cebalrai_roi route 10). On route 10 the step routed that net round its partition, and the round's detailed route then went from 65 to 22 violations in three iterations before the build was stopped for the new RTL. On route 11 no net was left across, and the first antenna round's detailed route reached 0 violations at its sixth iteration, after about 35 minutes on one thread in its fourth and fifth (run record cebalrai_roi route 11). The first ECO pass's antenna round (156 violations, 210 diodes) then took 1 h 6 min of detailed routing, most of it in iterations of 13 to 17 minutes on one thread (run record cebalrai_roi route 9).
- A probe with the kit's antenna deck made stricter as the sign-off command's notes on closing give it (no credit for a driver's diffusion) marked two gates in each route 9 partition, inside the SRAM `u_bank_a0/u_ram` level with its `A_ADDR[2]` and `A_ADDR[6]` pins, at cumulative ratios of 259 and 262 against 200 (run record roi_sector route 9). On the route 10 partition the same probe marked nothing. On the route 11 partition it marks two gates of one net at (372.98, 958.2 to 960.8), inside `u_bank_a0/u_ram`, at a cumulative ratio of 268 (Metal2 92, Metal4 156, no diode), against 200. Nothing in the flow was changed for it. On the route 12 partition it marks three gates, each with no diode, at cumulative ratios of 200.6, 218.3 and 214.0 against 200 (run record roi_sector route 12). The probe has not been run on a top.
- The closing pass's scan-shift session (`flow/cebalrai_roi/eco_close_shift.tcl`) is a copy of `eco_shift.tcl` with its cell names and its header changed. The ECO's own session cannot take a name prefix or scaled parasitics without rerunning the ECO stage (2 h 32 min), because its file is among that stage's inputs. The ECO's repair still places its repeaters after it has timed the design, and the closing pass then mends what they cost. On the clean run it repaired setup only to +0.058 ns of its 0.15 ns margin.
- The design is signed off on the standard-cell views that the flow and sign-off read, the flow platform's copy of the kit's Liberty (revision 0.1.3). The kit's own folder holds revision 0.1.4, with the same delay tables and a capacitance range on each input pin. On those views the route 12 top misses flat setup by 0.486 ns and hold by 0.186 ns (`make check-kit-views`, pending row `kit-views`; route 8 missed by 0.342 and 0.175 ns, `runs/cebalrai_roi-views-1.rst`). Closing on them needs the flow and sign-off moved to them and the top built again.
- On route 12 the `clk_core` tree of the top leaves one register 0.12 ns after every other: the tree builder left `u_readout/ram_write_data[23]` on a leaf buffer 540 um away, the repair of long clock wires put a buffer (`wire18388`) on that wire, and the skew across the levels reads 0.690 ns against 0.6 at slow (`make check-clocks`, pending row `clock-skew`). The tree stage now moves such sinks to nearer leaves (`flow/cebalrai_roi/clock_leaves.tcl`); on route 13's tree stage the register reads with its neighbours. No routed layout with that stage has been read by the clock checks yet.
- The tree stage's move needs a leaf with room within 150 um. On route 13 two `clk_sys` registers of the hit relay (`sector_b_data[77]` and `[74]`) have none, and they take their clock through the repair buffer `wire18391` 0.15 ns after the top's other `clk_sys` registers at the tree stage, inside the `clk_sys` skew limit of 0.8 ns. The stage lists such sinks in its log. A leaf buffer of their own was tried at the tree stage and not taken, because the wire repair then put its buffer on the branch that feeds them (run record cebalrai_roi route 13).
- The duplicates tool, run on what came into the main line this session, also pairs 11 lines of `flow/cebalrai_roi/clock_regions.tcl` (510 to 520) with `eco_clock.tcl` (115 to 125), the same walk shape in `tests/cases/eco_clock_odd_inversion.tcl`, the two clock-duty bad cases with each other, and two six-line blocks within `clock_regions.tcl`. They are left as written, since sharing them would change the inputs of the tree and ECO stages and rerun the top.
- The duplicates tool, run on this session's changes against fcdea9c, pairs the bench's new idle wait of the two long `clk_core` stops (`wait_idle`) with the idle loop of the long readout stall, whose hang report it repeats, and the partition ECO's clock-gate sizing with its copy in `flow/roi_sector/archive`, which is kept as the route 10 edits. The other pairs are port lists and synchronizer instances of the same shape.
- The duplicates tool, run on the changes since 22453cd, pairs the breadth-first walk of `flow/cebalrai_roi/eco_chains.tcl` (73 to 83) with the one in `eco_repair.tcl` (151 to 161). It is left as written, since sharing it would change the ECO stage's inputs and rerun the top from its ECO.
- The pin table, the pin order check and the floorplan check each read a port's pin box with the same few lines, and the model scripts share their session setup (the duplicates tool). It also pairs the track buffer's new output register with the hit writer's word register, and two adjacent six-line blocks of the bench, by shape alone, and the two rate-switch stop cases of `reset_sys`, which differ only in where the second pulse falls; they were left as written. Since 849ab1f it pairs seven lines of the bench's `test_readout_stall` and `test_reset_core_stall`, the checks that end each stall, also left as written.

## Building

The tools are the ones installed on the machine: Yosys with `read_slang`, OpenROAD and the OpenROAD flow scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout, rumur for the protocol models, and the sign-off command `signoff`, which is the project's sign-off and is not part of this repository. The PDK is IHP SG13G2 in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL with the kit's models |
| `make check` | unit tests of the reference model |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make place` | the partition from RTL through placement |
| `make finish-roi_sector abstract-roi_sector` | the partition to GDS and its timing views |
| `make place-cebalrai_roi` | the top through placement with the partition's views |
| `make model` | the protocol models (rumur), outside CI |
| `make finish-cebalrai_roi` | the top to GDS, after the partition's views |
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's checks; with `-j2` the partition's sign-off runs while the top is built. A level counts as passed only when the command's last line is SIGNOFF PASS (`build/signoff-verdict`) |
| `make check-slot-ctl` | the slot control alone against a reference with unbounded event numbers over 16 seeds (streams thousands of events ahead, lost records, skipped events, ring clears with drained records and handed-over trailer counts, core stops of up to 2,000 trailers), and a copy with the writers' hold moved to 240 events, which must fail |
| `make check-fourstate-rtl` | the four-state simulation of the RTL, which reads every register and watches the readout words, and a copy whose hit relay leaves its drop flags out of reset, which must fail on `HIT_DROPS` |
| `make check-verdict` | that verdict reader on written last lines of the command, of which only SIGNOFF PASS may give PASS |
| `make release` | `make signoff` with the sign-off command's release bars (`signoff run --release`) |
| `make handoff` | GDS, LEF, netlist, SPEF by corner, SDC by mode, Liberty by mode and corner, and the pin table of each level, in `build/handoff` |
| `make check-models check-pins` | the timing models against the final databases, with the wrong mode's model and a model without the derates as cases that must fail, and the pin order of both levels with a swapped pair that must fail |
| `make check-flat-timing check-clocks check-utilization check-fourstate check-scan check-rateswitch` | the project's checks on the sign-off netlists (flat timing of both levels, clock insertion and skew across the levels, utilization and channels, four-state simulation, scan shift through every chain, rate switches on the routed netlist) |
| `make check-clock-duty` | the change of the clk_core high phase at the partitions' pins and the top's group roots, and the inversions from each tree root to every clock sink, at slow and fast on the sign-off netlists, or with `CHECK_ODB` on a flow database of the top; `make check-clock-duty-cases` runs its two cases that must fail |
| `make check-kit-views` | flat timing, clock duty and the rate switch again on the kit's own standard-cell views (revision 0.1.4); every other check, the hand-off models and sign-off read the copy in the flow's platform folder (revision 0.1.3), and `CELL_VIEWS=kit` moves a check or the hand-off models to the kit's |

`NUM_CORES` (default 8) sets the thread count of every flow run, and results repeat at a fixed count. A flow stage reruns when the content of its inputs changes. In the scripted stages after routing (ECO, antenna pass, closing pass), a step whose output was finished on the same inputs is not run again, so a stage that was stopped restarts at its first unfinished step. Build results go to `build/`.

`flow/roi_sector/archive/route10_eco_edits.tcl` holds the partition ECO's edits by instance name of the route 10 netlist. They run in that build, at commit fcdea9c, and neither the flow nor CI runs them now.

`flow/cebalrai_roi/archive/route11_eco_edits.tcl` holds the top ECO's first-pass repair, which ran at commit 75c8a49 and earlier, when a second pass followed on the first pass's routes. The flow now makes the top's repairs in one pass on the route stage's routes, and neither the flow nor CI runs that file.

The test command is `.ci/run`, which runs `make ci`: the model tests, the verdict reader's cases, the slot control's unit test, the four-state simulation of the RTL with a copy that must fail (`make check-fourstate-rtl`), the bench at both levels, the partition through placement with the floorplan check, and the early sign-off of both levels.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, words, registers and the outcome where requests meet
- `doc/integration.rst`: the hand-off views, timing models and pin order
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something
