roi_sector route 11: the partition with the writers' trailer counts, synthesized as one
=======================================================================================

The partition was built again by ``make abstract-roi_sector`` at ``NUM_CORES`` = 8 on the RTL of 9c534dc, in a build folder of its own. The slot control now drains the close records written before a ring clear into its leads and takes, at the end of each clear, the writers' counts of the trailers that passed since their last written record, so that a ``clk_core`` stop or reset of any length leaves the leads exact (plan, section Slot ring).

Utilization
-----------

Synthesized unit by unit, as before, the new RTL placed 548,929 um2 of cells, 56.0% of the free core area, against the 53% of the plan and the 2 points that the floorplan check allows. The counts add 64 flip-flops with their incrementers, and the hand-over eight flip-flops and two synchronizers (9,657 um2 in all at placement). The outline is at its die-area goal. Six synthesis settings were tried on the same RTL, each in a build folder of its own (the area after synthesis includes the SRAMs and is not comparable with the placed cells):

========================================================== ============================== ===========
synthesis                                                  cell area                      utilization
========================================================== ============================== ===========
unit by unit (``SYNTH_HIERARCHICAL`` = 1)                  548,929 um2 placed             56.0%
unit by unit, ``ABC_AREA`` = 0                             557,739 um2 placed             56.9%
unit by unit, constants across units (``SYNTH_OPT_HIER``)  1,052,503 um2 synthesized      not placed
modules under 5,000 gates flattened into their parents     1,046,714 um2 synthesized      not placed
flattened (``SYNTH_HIERARCHICAL`` = 0)                     530,551 um2 placed             54.1%
flattened, wrappers kept (the build)                       533,161 um2 placed             54.4%
========================================================== ============================== ===========

Unit by unit, the first setting synthesized to 1,054,244 um2.

Fully flattened, eleven Gray pointer flip-flops lost their names (``_36248_`` and the like), which the crossing entries could not name, and the flow SDC's SRAM clock pins were not found. The wrappers of SRAMs, clock gates, synchronizers and FIFOs therefore carry ``keep_hierarchy`` in their RTL, and the units around them are flattened. That netlist has the two unnamed flip-flops of the earlier builds, and 5,514 flip-flops against 5,516. ``make floorplan-check`` passes on its placement at 54.4%.

Faults found on the way
-----------------------

The first ECO stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_18660_/Y' and net '_05956_' at grid (118800, 428400): found route to 1 pins, expected 2

Inside the incremental global route, rebuffering a net whose sink had just been resized found a stale route tree. The repair now sizes cells and swaps pins only (``-skip_buffering -skip_gate_cloning``).

Sign-off of that build then failed ``structure`` on ``scan_out[0]`` (drivers that can fight). Flat synthesis ties ``scan_out`` low through the same net as the close-record FIFOs' unused clear inputs. Once the chain drove the port, that net kept the name ``scan_out[0]``, and the netlist written from the database drove the port from the tie cell as well. ``flow/roi_sector/scan.tcl`` now renames such a net after its driver once the chains are stitched, and the partition was placed again.

Sign-off of the next build (``--record``, at 4226388 with the merged bench) found two more faults:

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 758 s
           fail setup/full/slow_1p08V_125C: -0.037322 ns (at least 0), g_reader[0].u_reader.tag[7]$_DFF_P_/Q to g_reader[0].u_reader.request_valid$_DFF_PN0_/D; 2 of 11313 endpoints miss, by 0.06385 ns in all
   FAIL  crossings    9 of 11 items passed, 914 s
           fail unlisted/full: 1 crossings with no [[crossing]] entry: u_writer_a.write_data[0] (clk_sys) to scan_out[1] (clk_core).

The ECO had read that path at +0.46 ns, with nominal capacitance, where sign-off scales it by 1.12 at the slow corner. The ECO's slow corner now reads a scaled copy of its extraction and repairs setup to 0.1 ns: it found -0.41 ns before the repair and +0.115 ns after it, with 25 cells sized. Chain 1 now ends on a layer-A writer register, timed at ``scan_out`` on ``clk_core``, and the entry that listed the count table's last flip-flop as the chain end is replaced by one for the writer.

Sign-off
--------

``signoff run signoff/roi_sector.toml --record -j 5`` at a074237, on the build with the scaled repair, passed 28 checks and failed crossings only on the new chain-end entry, whose second pattern (``u_writer_b*``) matched no crossing. The entry names the layer-A writer alone since 68917a5, and its figures went into ``runs/signoff.csv`` (c6bafc3). ``signoff run signoff/roi_sector.toml --release -j 4`` at c6bafc3 on the same build:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 210 s
   PASS  drc          3 of 3 items passed, 605 s
   PASS  slack        57 of 57 items passed, 863 s
   PASS  lvs          10 of 10 items passed, 1468 s
   PASS  bench        16 of 16 items passed, 1468 s
   PASS  mutants      2 of 2 items passed, 1685 s
           note: survivor 109 (control): rtl/roi_sector.sv:189: sys_open stuck at 1 in '~sys_open', in the logic of sys_ring_clear
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS roi_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================== ============== ==============
figure                   route 10       route 11
======================== ============== ==============
setup, full, slow        +0.341 ns      +0.041 ns
hold, worst              +0.024 ns      +0.035 ns
cell area                598,061 um2    593,720 um2
synthesized cells        25,248         24,287
wire length              1.914 m        1.937 m
power                    20.56 mW       20.88 mW
IR drop VDD, VSS         0.055%, 0.042% 0.04%, 0.04%
======================== ============== ==============

The survivor 109 is the writers' ``close_full`` without the clear term, since synthesis folds the writers' own clear onto ``sys_open``: records are then written during the clear. Since 96b51a1 the long core reset of ``reset_core`` is released among trailers sent alone (testbench manual). ``signoff run signoff/roi_sector.toml --release -j 4`` at 9b258b3, with that bench and the same build, passes again (SIGNOFF PASS, 30 checks, record 18 of 18, the same figures), and its mutant draw has no survivor.

The top was placed and routed on the first build of this partition, which differs from the signed-off one in its placement (the net rename) and its ECO (run record cebalrai_roi route 11). The LEF is the same.

The stricter antenna probe of the sign-off command's notes on closing (the kit's deck with no credit for a driver's diffusion), run with KLayout on this GDS, marks two gates of one net at (372.98, 958.2 to 960.8), inside the SRAM ``u_bank_a0/u_ram``, at a cumulative ratio of 268 against 200 (Metal2 92, Metal4 156, no diode). Route 10 had none and route 9 had two such gates in the same SRAM. Sign-off's ``antenna`` and the kit's deck in ``drc`` pass.
