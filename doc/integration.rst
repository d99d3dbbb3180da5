Cebalrai-ROI integration
========================

Chip integration receives the views below for the top ``cebalrai_roi`` and for its partition ``roi_sector``. They are built by ``make handoff`` into ``build/handoff/LEVEL/`` from each level's routed results and from its sign-off run, so they describe the layout that sign-off judged. ``FLOW_BUILD``, ``SIGNOFF_OUT`` and ``HANDOFF`` name the results, sign-off and output folders when they are not under ``build/``.

Views
-----

=========================== ===================================================== =====================================
file                        content                                               taken from
=========================== ===================================================== =====================================
``LEVEL.gds``               final layout                                          the level's ``6_final.gds``, which sign-off reads
``LEVEL.lef``               abstract with signal pins, obstructions and supply    the level's abstract
                            pins on TopMetal1
``LEVEL.v``                 final netlist, without physical cells                 sign-off's ``layout/final.v``
``LEVEL.CORNER.spef``       extracted parasitics (slow, typ, fast)                sign-off's extraction
``LEVEL.MODE.sdc``          constraints of one mode (full, reduced, shift)        the committed mode constraints
``LEVEL.MODE.CORNER.lib``   timing model of one mode at one corner                ``write_timing_model``
``LEVEL.pins.tsv``          as-built pin table                                    ``scripts/pin_table.tcl``
=========================== ===================================================== =====================================

The GDS and the abstract hold the same pins. The partition's clock pins are placed where ``flow/roi_sector/setup.tcl`` puts them at the time of the build, so the pin table of the build must be used rather than an older copy.

Constraints
-----------

Each mode's SDC is the committed constraint file of that mode, read as sign-off reads it and written back with ``write_sdc``. It is written in a slow-corner session with the extracted parasitics, so the register that each port budget refers to (``-reference_pin``) is chosen from the same arrivals as in sign-off's slow-corner run. Where two registers lie almost equally near the mean arrival the choice can still differ, as it does for the ``clk_cfg`` budgets of the current top. The file is self-contained and names cells and pins of the final netlist. It keeps the clock ports' driving cells (``sg13g2_buf_2``) and the 5% on-chip variation derates.

Timing models
-------------

A model is written for each mode and corner in an OpenROAD session of its own, because with several corners loaded every view receives the slow corner's delays. The session reads sign-off's final database and the parasitics of its corner, reads the mode's constraints, propagates every clock and writes the model with ``write_timing_model``. The top's models contain the partitions as their own models of the same mode and corner.

The sessions differ from sign-off in four points, each because of how ``write_timing_model`` works:

================================== ===================================================================
setting                            reason
================================== ===================================================================
no driving cell on clock ports     the driving cell's delay would be counted into every arc
0.15 ns transition on clock ports  stands for the integrator's clock driver, at sign-off's limit on clock slew
no on-chip variation derates       ``write_timing_model`` sets them aside whatever the SDC holds
no load on outputs                 the model adds the integrator's load, and the SDC's would be counted twice
================================== ===================================================================

The parasitics are read again after the loads are removed, because the timer keeps the reduced nets that it made while the constraints were read.

Each model contains setup and hold checks from the data inputs to the clock pins, clock-to-output arcs with tables over the output load, and the insertion of each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). The models must be timed with propagated clocks, since the insertion is otherwise left out of the clock-to-output arcs. A clock that the constraints create on an inner pin has no pin on the model, so at the top the registers of ``clk_core`` are timed from ``clk_pll`` in full mode and from ``clk_sys`` in reduced mode, the master that reaches them through the clock mux under case analysis. The partition's full and reduced models are alike, because its two modes differ only in periods and path exceptions.

The integrator's own derates reach the model's delay arcs but not its setup and hold values. These values therefore lack the derate of the internal data and clock paths, which was worth 0.20 ns of setup slack and 0.19 ns of hold slack on the partition's worst ``win_data`` paths at the slow corner. An output's hold at the far end must be timed with care, because the model gives each output only its latest arrival.

Model check
~~~~~~~~~~~

``make check-models`` compares each model with the final database and its parasitics at the same mode and corner, under the same settings. For each clock it takes the worst setup and the worst hold path from a data input to a register and the worst setup path from a register to an output. The model's slack is found in ``sta`` on a wrapper netlist that holds the model as its only cell, with the input arrivals and output required times of the netlist's paths. Every model's slack must agree with the netlist's within 30 ps. The check then times the partition's full-mode paths with its shift-mode model, which must fail.

Pin order
---------

The pin table lists every signal port with its edge, its place along the edge (counted west to east on the north edge and north to south on the west and east edges), its layer, the centre of its pin in micrometres and its interface. The first line names the generator and the database that it read.

The top's north edge carries the link block's order, west to east: the layer-A streams, the tracks, the layer-B streams and the readout. The west edge carries, north to south, the register port, the clocks, the resets and the test pins. ``make check-pins`` holds both levels to the order and layers of the groups in their setup files (``block::north_pins`` and ``block::west_pins`` at the top, ``block::west_pins``, ``block::east_pins`` and ``block::clock_pins`` in the partition), with the partition's clock pins at the middle of its inner edge among the layer-B hit pins when the setup gives them that place. The check then swaps ``trk_valid`` with the last layer-A pin of the top and must fail.

Results
-------

The views, the model check and the pin check were run on the current routed databases and sign-off outputs of both levels.

============================ =================================================================
check                        result
============================ =================================================================
model check                  18 models, 111 paths, largest difference 10 ps
wrong-mode model             the top's reduced model misses the ``clk_pll`` arc to ``scan_out``
pin order                    both levels pass
swapped pair                 fails at north position 132, as it must
============================ =================================================================

The partition's current database has ``clk_core`` and ``clk_sys`` on its west edge, which its setup at the time of that build gave them. Once the setup moves them to the inner edge, the pin check holds the rebuilt partition to the new place and fails on the current database.
