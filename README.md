# Cebalrai-ROI

Cebalrai-ROI is the region-of-interest selector of the vertex-detector data concentrator. It extrapolates each track, given as helix parameters, to two pixel layers, reads the hits inside a window around each extrapolated point from SRAM event slots, pairs layer-A and layer-B hits along the track's slope and sends the pairs to the readout framer as 64-bit doublets, each event closed by a trailer. It is built in IHP SG13G2 at a 115 MHz core clock, as one hardened partition (`roi_sector`, placed four times) under a top (`cebalrai_roi`), with 18 SRAMs, in three modes (full, reduced, shift) on one layout.

**Status: not signed off.** The partition `roi_sector` is routed to GDS and passes most sign-off checks at every mode and corner; the top is placed on its floorplan but not yet routed. No level has a `signoff run` verdict of SIGNOFF PASS. Every open item stands in `signoff/pending` with its figure. RTL freeze has not been declared.

![routed partition](runs/roi_sector_finish.png)

## Targets and results

Figures come from the runs recorded in `runs/` and from the commit that holds this README.

| target | limit | measured | run |
|---|---|---|---|
| event rate, full mode, 32-track events | at most 115 core cycles an event | 95 (94.82, set by the track link) | bench `+test=workload` |
| reduced-mode rate | stated in the plan | 71.4 core cycles an event (560 kHz) | bench `+test=reduced` |
| bench on the RTL, both levels | every run passes | 12 of 12 runs pass | `make bench` |
| coverage, lines and branches | 90% | passes | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 control | pass at both levels (top 70% of control) | `make bench` |
| partition setup, slow corner, 115 MHz | slack at least 0 | +0.220 ns (sign-off, extracted, fourth build) | `runs/roi_sector-route-2.rst` |
| partition hold, slow and fast | slack at least 0 | +0.050 ns worst | `runs/roi_sector-route-2.rst` |
| partition slew, capacitance, fanout | Liberty and SDC limits | pass (SRAM pins buffered; worst SRAM input slew 0.409 ns) | `runs/roi_sector-route-2.rst` |
| partition IR drop | 2% | passes | `runs/roi_sector-route-2.rst` |
| partition utilization | 53% | 53.0% placed, 58.6% after tree, hold repair and routing | `runs/roi_sector-place-1.rst` |
| partition DRC and LVS (kit decks) | no error | not run yet | |
| top setup at placement, slow corner | within 5% of 8.695 ns | -0.527 ns (6.1%) first placement, -0.756 ns second | `runs/cebalrai_roi-place-1.rst` |
| top global route, side strips and central channel | no overflow | 0 overflow (layer adjustments 0.3, 0.3, 0.1); the top's clock tree stage still fails on unmatched clk_sys and clk_core insertion | flow run after the second placement |
| clock insertion and skew across the levels | plan, section Clock trees | partition alone: clk_core skew 0.446 ns at slow; the top is not yet measured | `make check-clocks` |
| static IR drop at the top | 1% | not measured, the top is not routed | |
| rate-switch simulation | no clk_core phase under 4.3 ns, no hit lost | passes on the RTL (4.347 ns); the routed netlist does not exist yet | `make check-rateswitch` |

The sign-off command `signoff` is a tool that the project needs; only its SIGNOFF PASS counts as signed off.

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
| `make signoff` | every level to GDS, then `signoff run` at each level |

`NUM_CORES` (default 4) sets the thread count of every flow run, and results repeat at a fixed count. A flow stage reruns when the content of its inputs changes. Build results go to `build/`.

The test command is `.ci/run`, which runs `make ci`: the model tests, the bench at both levels, the partition through placement with the floorplan check, and the early sign-off of both levels.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking, power and test
- `doc/interface.rst`: ports, words, registers and the outcome where requests meet
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/models.rst`: the protocol models
- `runs/`: the run table and a record of each run that decided something
