roi_sector route 9: the partition on the slot control's lead counts
====================================================================

The partition was built again from an empty build folder by ``make`` at ``NUM_CORES`` = 8, on the RTL of f616214, whose slot control keeps a 32-bit lead of each layer over the track side (run record cebalrai_roi bench 2). Synthesis to the abstract took 46 minutes.

The first sign-off failed ``crossings``: synthesis now names the four release pointer registers of layer B after the partition's ``release_gray`` net, outside the pattern ``u_slot_ctl*release_gray*`` of the Gray pointers' crossing entry.

.. code-block:: text

   fail unlisted/full: 4 crossings with no [[crossing]] entry: release_gray[7] (clk_core) to u_writer_b.g_release_sync[3].u_sync.stage[0] (clk_sys).

The entry now names ``release_gray*`` as well (211380c), and ``signoff run --only crossings`` passed 10 of 10. ``signoff run --record`` then gave SIGNOFF PASS with 29 checks, DRC and LVS with the kit's decks included, and wrote the figures below to ``runs/signoff.csv``.

================================================ ============== ==============
partition                                        route 8        route 9
================================================ ============== ==============
verdict                                          SIGNOFF PASS   SIGNOFF PASS
setup, slow                                      +0.188 ns      +0.240 ns
hold, worst                                      +0.020 ns      +0.034 ns
cell area (sign-off)                             577,901 um2    602,635 um2
synthesized cells                                24,005         25,280
utilization at placement (floorplan check)       53.2%          54.9%
power                                            19.6 mW        20.8 mW
mean insertion from the clock pins, slow         n/a            1.614 ns clk_core, 1.501 ns clk_sys
================================================ ============== ==============

Route 8's utilization at placement is that of the same flow on the RTL of 7e21f46, placed on this machine. The insertion figures are from ``make sector-latency`` on this build's final database with the flow's standard-cell views, which the top's tree stage now reads (d41a94f).

The flow's own report of the final database (``make report-roi_sector REPORT_STAGE=finish``), on its extraction without sign-off's scaling, reads setup +0.485 ns and hold +0.236 ns at slow, +0.036 ns hold at fast.

Not run on this build: the flat timing, clocks, rate-switch, clock-duty, four-state, scan, model and pin checks, which need the top's sign-off netlists.

Release sign-off at f5f59d0
---------------------------

``make signoff-roi_sector SIGNOFF_FLAGS=--release`` on the same build folder at f5f59d0 (every stage of the partition reported up to date; the lock compared):

.. code-block:: text

   SIGNOFF PASS roi_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed

Its ``ir`` items: VDD 0.049% (0.588 mV, at a ``clk_core`` leaf buffer) and VSS 0.041% (0.496 mV, at a hit reader's register), against 2%, with ideal supplies on the partition's TopMetal1 pin shapes.

A probe with the kit's antenna deck made stricter as the sign-off command's notes on closing give it (a driver's diffusion is not counted; only a diode of over 0.16 um2 is), run with KLayout on this GDS, marks two gates in the partition, inside the SRAM ``u_bank_a0/u_ram`` about 48 um above its pin edge and level with its ``A_ADDR[2]`` and ``A_ADDR[6]`` pins: cumulative ratios 259 and 262 (Metal2 74, Metal4 183 to 187) against 200, with no diode on the nets. The same deck on the kit's SRAM GDS alone marks nothing. Sign-off's ``antenna`` and ``drc`` checks pass on this GDS, and the kit's own antenna deck was not run here. The two gates are listed in the README's known weaknesses.
