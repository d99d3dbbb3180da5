# Cebalrai-ROI

Cebalrai-ROI is the region-of-interest selector of the vertex-detector data concentrator. It extrapolates each track, given as helix parameters, to two pixel layers, reads the hits inside a window around each extrapolated point from SRAM event slots, pairs layer-A and layer-B hits along the track's slope and sends the pairs to the readout framer as 64-bit doublets, each event closed by a trailer. It is built in IHP SG13G2 at a 115 MHz core clock, as one hardened partition (`roi_sector`, placed four times) under a top (`cebalrai_roi`), with 18 SRAMs, in three modes (full, reduced, shift) on one layout.

**Status: not signed off.** The partition is routed to GDS. The top is placed on its floorplan. No level has a `signoff run` verdict of SIGNOFF PASS yet; the open items are listed in `signoff/pending` and below.

![placed partition](runs/roi_sector_finish.png)

## Targets and results

Each figure names the run that produced it (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| event rate, full mode | at most 115 core cycles an event | 95 (link-bound, 94.82) | bench `+test=workload`, commit of this README |
| reduced-mode rate | stated in the plan | 71.4 core cycles an event (560 kHz) | bench `+test=reduced` |
| partition setup, slow corner, 115 MHz | slack at least 0 | +0.165 ns (sign-off, routed) | `runs/roi_sector-route-1.rst` |
| partition hold, slow and fast | slack at least 0 | -0.032 ns, 4 endpoints | `runs/roi_sector-route-1.rst` |
| partition utilization | 53% | 53.0% placed | `runs/roi_sector-place-1.rst` |
| partition DRC (router) | 0 | 0 | `runs/roi_sector-route-1.rst` |
| top setup, slow corner | slack at least 0 | not yet measured | |
| clock insertion and skew | see the plan | not yet measured on the routed top | |
| static IR drop | 2% partition, 1% top | not yet measured (sign-off could not read the netlist) | |
| switch simulation | no clk_core phase under 4.3 ns | not yet run on a routed netlist | |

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
