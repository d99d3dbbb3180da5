# Cebalrai-ROI

Cebalrai-ROI is the region-of-interest selector of the vertex-detector data concentrator. It extrapolates each track, given as helix parameters, to two pixel layers, reads the hits inside a window around each extrapolated point from SRAM event slots, pairs layer-A and layer-B hits along the track's slope and sends the pairs to the readout framer as 64-bit doublets, each event closed by a trailer. It is built in IHP SG13G2 at a 115 MHz core clock, as one hardened partition (`roi_sector`, placed four times) under a top (`cebalrai_roi`), with 18 SRAMs, in three modes (full, reduced, shift) on one layout.

**Status: the partition `roi_sector` is signed off; the top `cebalrai_roi` is not.** `signoff run signoff/roi_sector.toml` gives SIGNOFF PASS (29 checks passed, every mode and corner, DRC and LVS with the kit's decks) on the sixth partition build, against the current RTL. The top was built again with its trees matched to the partitions' own insertion and an ECO stage that matches the clock groups on extracted parasitics (`runs/cebalrai_roi-route-2.rst`). Its sign-off now passes structure, crossings, gatesim and port skew; it misses full-mode setup by 0.342 ns at slow (21 endpoints), 215 slew and 78 capacitance limits left by the route stage, and clock slew at 19 pins. Across the levels, `clk_core` reaches 5.36 ns against 5.1 ns, with skew dominated by scan lockup latches and synchronizers hung high in the trees. Every open item stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit 67d9726. A later RTL change needs a reason from a sign-off report, a review or a failing test, named in its commit. Three have been made since:

| commit | change | reason |
|---|---|---|
| af09bbf | three simulation assertions (the partition's bank-request latency, the top's router latency) are held off until the synchronized reset has cleared their registers | gate-level simulation from random starts failed on them before reset; no synthesized logic changes |
| 75fe3c3 | the readout buffer's Gray pointer synchronizers have three stages, as the plan's reset scheme needs | the crossings check found two |
| 21be600 | the track buffer and the readout buffer clear both sides through the slot rings' reset handshake | the bench's `rate_switch` and `reset_ro` runs found that a reset inside a `clk_core` stop was never seen (run record cebalrai_roi bench 1) |

The partition's database in the build that this README reports was made from the RTL before af09bbf, which differs from the current RTL only in the assertion; the partition's sign-off (including its `rtl` and `equiv` proofs) was run again against the current RTL on that GDS and passes. `make` rebuilds the partition from the current RTL.

![routed partition](runs/roi_sector_finish.png)

![routed top: four partitions and the two readout SRAMs](runs/cebalrai_roi_finish.png)

## Targets and results

Each figure names the run that made it; sign-off figures are from `signoff run` at the commit that holds this README.

| target | limit | measured | run |
|---|---|---|---|
| event rate, full mode, 32-track events | at most 115 core cycles an event | 95 (94.82, set by the track link) | bench `+test=workload` (`signoff run --only bench`) |
| reduced-mode rate | stated in the plan | 71.4 core cycles an event (560 kHz) | bench `+test=reduced` |
| bench on the RTL, both levels | every run passes | 12 of 12 runs pass | `make bench` |
| coverage, lines and branches | 90% | top 844/844 lines, 354/355 branches | `make bench` |
| mutants | 85% of 30, 70% of 20 control | partition passes (2 survivors); top 90% and 85% | `make bench` |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/roi_sector-route-3.rst` |
| partition setup, slow corner, 115 MHz | slack at least 0 | +0.190 ns (sign-off, extracted) | `runs/roi_sector-route-3.rst` |
| partition hold, all corners | slack at least 0 | +0.061 ns worst (fast) | `runs/roi_sector-route-3.rst` |
| partition IR drop | 2% | 0.047% | `runs/roi_sector-route-3.rst` |
| partition utilization | 53% placed | 53.0% placed; 74.7% of the core with macros at sign-off | `runs/roi_sector-place-1.rst`, `runs/roi_sector-route-3.rst` |
| partition DRC and LVS (kit decks) | no error | pass, pass | `runs/roi_sector-route-3.rst` |
| top global route, strips and channels | no overflow | 0 overflow (26.85% of the routing resources used) | `runs/cebalrai_roi-route-2.rst` |
| top detailed route | no violation | 0 router violations, 0 antenna violations after the ECO | `runs/cebalrai_roi-route-2.rst` |
| top setup, slow corner | slack at least 0 | -0.342 ns, 21 endpoints (sign-off, full mode) | `runs/cebalrai_roi-route-2.rst` |
| top hold, every mode | slack at least 0 | met in every mode and corner (sign-off) | `runs/cebalrai_roi-route-2.rst` |
| clk_core insertion and skew across the levels | below 5.1 ns, skew 0.6 ns | 5.358 ns, 3.273 ns (slow); the partitions' registers at 4.87 to 5.36 ns, the top's from 2.09 ns (a scan lockup latch) to 5.04 ns | `make check-clocks`, `runs/cebalrai_roi-route-2.rst` |
| clk_sys skew across the levels | 0.8 ns | 4.770 ns (slow), earliest a scan lockup latch at 1.03 ns; the clock mux's own flip-flops are left out | `make check-clocks` |
| flat timing of both levels, every mode and corner | slack at least 0 | setup -0.532 ns (full, slow); hold -0.489 ns (reduced, slow, 29 endpoints) | `make check-flat-timing` |
| partition utilization and channels | 53%, channels at most 60 um | 53.2%; channels 60.00 and 59.64 um | `make check-utilization` |
| four-state simulation | no control output unknown after reset | passes, RTL and netlists | `make check-fourstate` |
| rate switch on the routed netlist, slow and fast delays | no clk_core phase under 4.3 ns, no hit lost or repeated | low phases down to 4.098 ns (slow delays) and 4.258 ns (fast) at the clk_core root in steady running, from duty-cycle distortion; no hit lost or repeated | `make check-rateswitch` |
| scan shift through ten chains | every bit | 6 bits wrong in chain 9 (bits 2670 to 2675) | `make check-scan` |
| top DRC and LVS (kit decks) | no error | LVS passes; DRC had not finished when this was written | `runs/cebalrai_roi-route-2.rst` |
| top sign-off | SIGNOFF PASS | not signed off: setup, electrical and clock slew open | `runs/cebalrai_roi-route-2.rst` |

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS counts as signed off.

## Known weaknesses

These were found by tests, probes or reasoning and are not closed:

- The bench has no case of a second `rst_sys_n` during the slot ring's reset handshake, and none of a track buffer or readout reset inside a `clk_core` pause of a rate switch.
- `make lint` stops on Verilator warnings; it is not part of CI.
- Mutants that survive: at the partition, a synchronizer stage stuck at 1 and `dbl_valid` never reset; at the top, mutants on the test mux select, bit 2 of a subtraction, the scan-mode reset bypass and never-reset registers that no port shows.
- The tree stage's timing repair cloned a clock group buffer (`clone_1_u_test_mux_core_root_north_buffer`, fanout 23), which hangs some track-buffer synchronizers about 3 ns ahead of the trees. The group buffers and delay cells should be kept from timing repair.
- The scan lockup latches hang high in the trees (`scan_lockup_1_0` at 2.09 ns against 4.9 to 5.4 ns for the registers at slow), and they set most of the measured `clk_core` and `clk_sys` skew.
- The `clk_sys` groups' delays grow 2.2 to 2.3 times from the fast to the slow corner and the `clk_core` groups' 1.7 times, so one delay-cell match cannot meet both corners; the ECO's match trades the two.
- The top's ECO no longer runs `repair_design`, whose long-wire buffers landed among the partitions; the route stage's 215 slew and 78 capacitance misses need a placement-aware repair before routing.
- The clock-tree scripts repeat their delay-cell insertion and session setup in places (`clock_regions.tcl`, `clock_pins.tcl`, `eco_clock.tcl` and `eco_shift.tcl`, found by the duplicates tool); they were left as built, since a change reruns the tree or ECO stage.
- The partition was not rebuilt after the assertion fix in af09bbf; its database is the sixth build's, signed off again against the current RTL.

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
| `make signoff` | every level to GDS, then `signoff run` at each level and the project's checks |
| `make handoff` | GDS, LEF, netlist, SPEF by corner, SDC by mode, Liberty by mode and corner, and the pin table of each level, in `build/handoff` |
| `make check-models check-pins` | the timing models against the final databases, and the pin order of both levels, each with a case that must fail |
| `make check-flat-timing check-clocks check-utilization check-fourstate check-scan check-rateswitch` | the project's checks on the sign-off netlists (flat timing of both levels, clock insertion and skew across the levels, utilization and channels, four-state simulation, scan shift through every chain, rate switches on the routed netlist) |

`NUM_CORES` (default 4) sets the thread count of every flow run, and results repeat at a fixed count. A flow stage reruns when the content of its inputs changes. Build results go to `build/`.

The test command is `.ci/run`, which runs `make ci`: the model tests, the bench at both levels, the partition through placement with the floorplan check, and the early sign-off of both levels.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, words, registers and the outcome where requests meet
- `doc/integration.rst`: the hand-off views, timing models and pin order
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something
