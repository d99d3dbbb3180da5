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
                            pins (TopMetal2 at the top, TopMetal1 in the
                            partition)
``LEVEL.v``                 final netlist, without physical cells                 sign-off's ``layout/final.v``
``LEVEL.CORNER.spef``       extracted parasitics (slow, typ, fast)                sign-off's extraction
``LEVEL.MODE.sdc``          constraints of one mode (full, reduced, shift)        the committed mode constraints
``LEVEL.MODE.CORNER.lib``   timing model of one mode at one corner                ``write_timing_model``
``LEVEL.pins.tsv``          as-built pin table                                    ``scripts/pin_table.tcl``
=========================== ===================================================== =====================================

The GDS and the abstract hold the same pins. The partition's clock pins are placed where ``flow/roi_sector/setup.tcl`` puts them at the time of the build, so the pin table of the build must be used rather than an older copy.

Outline and pins
----------------

The top is a rectangle of 3,319.20 x 2,589.30 um, with its own logic in a north strip and two side strips around a 2 x 2 array of partitions of 1,419.84 x 1,130.22 um (the plan, section Sizes). The block routes its signals on Metal1 to Metal5 and its supply grids on Metal5, TopMetal1 and TopMetal2. The abstract obstructs every layer from Metal1 to TopMetal2 over the whole block, so no chip wiring can pass over it.

Signal pins are placed on the north and west edges only, with their centres 0.5 um inside the edge. The groups below are taken from the pin table that ``make handoff`` writes from the routed top. Positions are counted west to east on the north edge and north to south on the west edge, and the span gives the first and last pin centre along the edge.

====== ========== ==================================================== ====== ======== ====================
edge   positions  group                                                pins   layer    span (um)
====== ========== ==================================================== ====== ======== ====================
north  1-132      layer-A streams (``hit_a0`` to ``hit_a3``)           132    Metal2   x 29.76 to 1,066.08
north  133-215    track link (``trk_*``)                               83     Metal2   x 1,074.24 to 1,722.72
north  216-347    layer-B streams (``hit_b0`` to ``hit_b3``)           132    Metal2   x 1,730.88 to 2,767.20
north  348-413    readout (``ro_*``)                                   66     Metal2   x 2,775.36 to 3,289.44
west   1-75       register port (``cfg_*``)                            75     Metal3   y 2,561.58 to 1,558.62
west   76-80      clocks (``clk_pll``, ``clk_sys``, ``clk_ro``,        5      Metal3   y 1,545.18 to 1,491.00
                  ``clk_cfg``, ``clk_scan``)
west   81-84      resets (``rst_sys_n``, ``rst_core_n``, ``rst_ro_n``, 4      Metal3   y 1,477.56 to 1,436.82
                  ``rst_cfg_n``)
west   85-106     test (``scan_mode``, ``scan_en``, ``scan_in``,       22     Metal3   y 1,423.38 to 1,138.62
                  ``scan_out``)
====== ========== ==================================================== ====== ======== ====================

The south and east edges have no signal pins. The pin table of each build must be used for the exact places, because a rebuild can move pins within their group.

Pin order
---------

The pin table lists every signal port with its edge, its place along the edge (counted west to east on the north edge and north to south on the west and east edges), its layer, the centre of its pin in micrometres and its interface. The first line names the generator and the database that it read. The tables of the build that the README reports are committed under ``doc/pins``, as generated.

The top's north edge carries the link block's order, west to east: the layer-A streams, the tracks, the layer-B streams and the readout. The west edge carries, north to south, the register port, the clocks, the resets and the test pins. ``make check-pins`` holds both levels to the order and layers of the groups in their setup files (``block::north_pins`` and ``block::west_pins`` at the top, ``block::west_pins``, ``block::east_pins`` and ``block::clock_pins`` in the partition), with the partition's clock pins at the middle of its inner edge among the layer-B hit pins when the setup gives them that place. The check then swaps ``trk_valid`` with the last layer-A pin of the top and must fail.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside the block, so the chip sees no other supply pin. The supply pins are the top's TopMetal2 straps, which run east-west across the whole die. Below them, TopMetal1 straps in the top's strips carry the supply down to the Metal1 rails, a macro grid joins the straps to the partitions' TopMetal1 pins, and Metal5 straps cross the readout SRAMs' Metal4 supply pins (the plan, section Power).

The straps are set by the top's power grid script, and their positions below are read from the top's abstract.

============================== ===========================
item                           value
============================== ===========================
straps of each net             34
width                          4.0 um
pitch of one net               75.6 um
``VSS`` to ``VDD`` spacing     37.8 um, centre to centre
first ``VSS`` centre           y = 21.16 um
first ``VDD`` centre           y = 58.96 um
last ``VDD`` centre            y = 2,553.76 um
extent                         x = 9.6 to 3,309.6 um
============================== ===========================

The chip grid joins these straps on TopMetal2, the kit's top metal, with chip straps at the same positions. Sign-off's IR analysis holds each TopMetal2 pin at the supply voltage over its whole length, so the chip straps must cover the block's straps along their length rather than meet them at their ends only.

IR drop
~~~~~~~

The specification allows a static drop of 3% on each rail for the whole block. The plan's Power section shares it as 2% in the partition and 1% at the top, and each level is signed off against its share, measured from ideal supplies at its own supply pins. The whole 3% is thereby given to the two levels of the block, so none of it is left to the chip. The drop in the chip grid up to the TopMetal2 pins adds to the block's and must be budgeted at chip level.

=========== ======= ================================================== ==========================================
level       limit   drop, worst rail                                   source
=========== ======= ================================================== ==========================================
partition   2%      VDD 0.049% (0.588 mV), VSS 0.041% (0.496 mV)       the partition's release sign-off of route 9
top         1%      ``ir`` check passed, at 120.77 mW (release 1.0)    the top's release sign-off of release 1.0
=========== ======= ================================================== ==========================================

The partition's figures are sign-off's ``ir`` items from ``signoff run signoff/roi_sector.toml --release`` on the route 9 partition (run record roi_sector route 9), with ideal supplies on the 18 VDD and 19 VSS pin shapes on TopMetal1. The worst VDD point is a leaf clock buffer of ``clk_core``, the worst VSS point a register of a hit reader. Release 1.0's records keep the top's verdict and power but not its drop on each rail, and the top of the current RTL has not yet been signed off, so no top figure is given here. The block is held to the limits.

Clocks
------

Five clocks enter on the west edge. ``clk_core`` has no pin. It is made inside the block by a glitch-free mux from ``clk_pll`` or ``clk_sys``, and in shift mode all clocks inside the block are replaced by ``clk_scan``.

========== ============ ============ ============ ========================================================
clock      full         reduced      shift        relation to the other sources
========== ============ ============ ============ ========================================================
clk_pll    115 MHz      not used     not used     asynchronous to the others
clk_sys    40 MHz       40 MHz       not used     asynchronous to the others
clk_core   from clk_pll from clk_sys clk_scan     made inside, a generated clock of its source
clk_ro     80 MHz       80 MHz       not used     asynchronous to the others
clk_cfg    10 MHz       10 MHz       not used     asynchronous to the others
clk_scan   not used     not used     25 MHz       the tester clock, ignored while ``scan_mode`` is low
========== ============ ============ ============ ========================================================

In full mode ``clk_pll`` and ``clk_sys`` need no phase or frequency relation, because every path between ``clk_core`` and ``clk_sys`` is one of the plan's crossings and is bounded by ``set_max_delay`` alone. In reduced mode ``clk_core`` is ``clk_sys`` through the mux and its own tree, and paths between the two are timed as synchronous inside the block. ``clk_pll`` is not used in reduced mode and can be stopped, but it must run again before full rate is selected (see Rate switch).

The block's limit of 4.3 ns on each ``clk_core`` phase leaves 47 ps of the 4.348 ns half period for duty-cycle distortion inside the block, counted from a ``clk_pll`` of 50% at the pin (the plan, section Clock distribution). Any distortion of ``clk_pll`` before the pin comes out of these 47 ps.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The insertion below is counted from the clock pins to the registers. The plan builds ``clk_core`` and ``clk_sys`` as a trunk from the west edge to an H in the central channel, which reaches the four partitions' pins at equal length, and matches the top's register groups to the partitions' registers. The budget below is the sum of the stages in the stage table of the plan's Clock distribution section, as the tree stage built them without on-chip variation. It is a plan figure, not a measurement.

=================================================== ============ ============
point                                               slow (ns)    fast (ns)
=================================================== ============ ============
partition clock pins                                2.70         1.38
partition ``clk_core`` registers, mean              4.12         2.02
limit, ``clk_core`` and ``clk_sys``                 5.1          5.1
limit, ``clk_ro`` and ``clk_cfg``                   2.7          2.7
=================================================== ============ ============

Skew is limited to 0.6 ns for ``clk_core`` in both rate modes, 0.8 ns for ``clk_sys`` and 0.5 ns for ``clk_ro`` and ``clk_cfg``, over the registers and SRAM clock pins of the top and the four partitions (the plan, section Clock trees).

The measured insertion and skew of the release 1.0 top are given in the run record cebalrai_roi route 8 (``make check-clocks`` on its sign-off netlists). There ``clk_core`` reaches 4.051 ns with 0.348 ns of skew and ``clk_sys`` 3.922 ns with 0.349 ns at the slow corner, and 1.834 and 1.752 ns with 0.204 and 0.166 ns at the fast corner, within every limit. The timing models carry the as-built insertion of each clock pin, and chip timing should use those figures rather than the budget.

Port budgets
~~~~~~~~~~~~

The constraints give the outside of each interface the delays below, referred to the mean clock arrival at the block's port registers. Hold is checked with no external delay.

=================================================== ============ ===================
ports                                               clock        external delay (ns)
=================================================== ============ ===================
``hit_*`` and ``trk_*`` inputs, ``trk_ready``       clk_sys      10.0
``ro_ready``, ``ro_valid`` and ``ro_data``          clk_ro       5.6
``cfg_*``                                           clk_cfg      50.0
``scan_in`` and ``scan_out``, shift mode            clk_scan     10.0
=================================================== ============ ===================

Outputs are constrained with loads of 10 fF on ``trk_ready``, 50 fF on the readout outputs and 20 fF on the register and scan outputs, and inputs are driven by ``sg13g2_buf_2``.

Modes
-----

The block has three modes, and each is one constraint set, fixed by case analysis. Full and reduced are the functional modes. Reduced is the state after reset, and full rate is selected by ``CTRL.rate_full`` through the register port. Shift mode is selected by the two test pins, which must be static while a mode lasts.

======== ============= =========== ================== ================== =========================== ==================================
mode     ``scan_mode`` ``scan_en`` ``CTRL.rate_full`` ``STATUS``         constraints                 timing models
======== ============= =========== ================== ================== =========================== ==================================
full     0             0           1                  bit 0 set          ``LEVEL.full.sdc``          ``LEVEL.full.CORNER.lib``
reduced  0             0           0 (reset value)    bit 1 set          ``LEVEL.reduced.sdc``       ``LEVEL.reduced.CORNER.lib``
shift    1             1           any                not used           ``LEVEL.shift.sdc``         ``LEVEL.shift.CORNER.lib``
======== ============= =========== ================== ================== =========================== ==================================

The mode decode is exclusive, so ``scan_mode`` alone selects shift whatever the mux holds. Chip timing must be run once for each mode with that mode's constraints and models, since a constraint set or model of one mode does not describe another. A capture cycle (``scan_mode`` high with ``scan_en`` low) belongs to no mode and is not timed.

Constraints
-----------

Each mode's SDC is the committed constraint file of that mode, read as sign-off reads it and written back with ``write_sdc``. It is written in a slow-corner session with the extracted parasitics, so the register that each port budget refers to (``-reference_pin``) is chosen from the same arrivals as in sign-off's slow-corner run. Where two registers lie almost equally near the mean arrival the choice can still differ, as it does for the ``clk_cfg`` budgets of the current top. The file is self-contained and names cells and pins of the final netlist. It keeps the clock ports' driving cells (``sg13g2_buf_2``) and the 5% on-chip variation derates.

Timing models
-------------

A model is written for each mode and corner in an OpenROAD session of its own, because with several corners loaded every view receives the slow corner's delays. The session reads sign-off's final database and the parasitics of its corner, with the standard-cell views that sign-off reads (the flow platform's copy of the kit's views, revision 0.1.3), reads the mode's constraints, propagates every clock and writes the model with ``write_timing_model``. The top's models contain the partitions as their own models of the same mode and corner.

The sessions differ from sign-off in four points, each because of how ``write_timing_model`` works:

================================== ===================================================================
setting                            reason
================================== ===================================================================
no driving cell on clock ports     the driving cell's delay would be counted into every arc
0.15 ns transition on clock ports  stands for the integrator's clock driver, at sign-off's limit on clock slew
derates folded in afterwards       ``write_timing_model`` sets the SDC's derates aside (below)
no load on outputs                 the model adds the integrator's load, and the SDC's would be counted twice
================================== ===================================================================

The parasitics are read again after the loads are removed, because the timer keeps the reduced nets that it made while the constraints were read.

Each model contains setup and hold checks from the data inputs to the clock pins, clock-to-output arcs with tables over the output load, and the insertion of each clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``). The models must be timed with propagated clocks, since the insertion is otherwise left out of the clock-to-output arcs. A clock that the constraints create on an inner pin has no pin on the model, so at the top the registers of ``clk_core`` are timed from ``clk_pll`` in full mode and from ``clk_sys`` in reduced mode, the master that reaches them through the clock mux under case analysis. The partition's full and reduced models are alike, because its two modes differ only in periods and path exceptions.

The integrator's own derates reach the model's delay arcs but not its setup and hold values, and ``write_timing_model`` leaves the derates out of those values. After the model is written, the session therefore measures, for each data input that the model checks, how much the constraints' 5% derates take off that input's setup and hold slack inside the level (with an input delay of zero against the input's clock), and adds those figures to the input's setup and hold values. On the partition that moves the values by up to 0.119 ns at slow, 0.075 ns at typical and 0.050 ns at fast. The integrator applies the same 5% derates to the model's delay arcs (clock-to-output and the clock pins' insertion), as the constraint files do. An output's hold at the far end must be timed with care, because the model gives each output only its latest arrival.

Model check
~~~~~~~~~~~

``make check-models`` compares each model with the final database and its parasitics at the same mode and corner, under the same settings and the constraints' derates. For each clock it takes the worst setup and the worst hold path from a data input to a register and the worst setup path from a register to an output. The model's slack is found in ``sta`` on a wrapper netlist that holds the model as its only cell, with the input arrivals and output required times of the netlist's paths and the same derates on the model's delay arcs. Every model's slack must agree with the netlist's within 30 ps. The check then times the top's full-mode paths with its reduced-mode model, and the partition's full-mode paths at slow with its model as ``write_timing_model`` wrote it, before the derates were added; both must fail.

Resets
------

Each domain has an active-low reset pin (``rst_sys_n``, ``rst_core_n``, ``rst_ro_n``, ``rst_cfg_n``). A reset is asserted asynchronously and released in step with its domain's clock, so a domain leaves reset only while its clock runs. ``rst_core_n`` also clears the clock mux, and ``clk_core`` stays low while it is asserted. The interface manual defines each reset on its own and sets no order between them. A start from power-on runs as follows:

1. Start ``clk_sys``, ``clk_ro`` and ``clk_cfg``. ``clk_pll`` is not needed until full rate is selected.
2. Assert all four resets and release them. After the release ``clk_core`` runs from ``clk_sys``.
3. Wait for ``trk_ready`` to rise. It stays low until the track buffer's two sides have cleared each other and the configuration shadows have loaded (``STATUS`` bit 2).
4. Write the configuration registers. Each write is acknowledged once the core has taken the previous update.
5. Start each hit stream with a trailer for the tag before its first event, because a hit writer discards words up to and including the first trailer after a reset.
6. Select full rate if it is wanted (see Rate switch).

No port accepts a transfer while the logic on either side of it is in reset. The track buffer, the readout buffer and the slot rings clear both their sides through a handshake that needs ``clk_core``, so a reset that ends while ``clk_core`` is stopped holds ``trk_ready`` or ``ro_valid`` low until ``clk_core`` runs again. Reads of ``TRACKS`` and ``HIT_DROPS`` wait while the ``clk_sys`` logic is in reset, and reads of ``EVENTS`` while the ``clk_core`` logic is in reset or ``clk_core`` is paused. A write to any register from ``RADIUS_A`` to ``MATCH`` waits until the core has taken the previous update. Every other access, ``STATUS`` included, is acknowledged at the earliest two cycles after the request.

A reset of one domain alone is allowed during traffic, however far the hit streams have run ahead of the track link. A ``clk_core`` reset may also be held, and ``clk_pll`` may be lost at full rate, for any number of events, because the partitions count the trailers that pass while ``clk_core`` is stopped. A ``clk_sys`` reset must end within 256 trailers (interface manual, section Hit-stream words). The full effect of each reset is given in the interface manual, section Resets, and is summarized here. Resets of ``clk_sys`` and ``clk_core`` that are low together make a start, after which the hit streams and the track link must begin within 127 events of each other, as in the start from power-on (interface manual, section Hit-stream words).

=============== ===========================================================================================
reset alone     effect
=============== ===========================================================================================
``rst_sys_n``   Empties the track buffer and the slot rings of every partition. Hit writers discard up to the
                next trailer, and affected events give no doublets and show the loss in ``drop_a`` or ``drop_b``.
``rst_core_n``  Clears the core logic and, as whole structures, the track buffer, the slot rings and the readout
                buffer. Tracks, doublets and readout words in flight are lost, and ``clk_core`` stops while it is held.
``rst_ro_n``    Empties the readout buffer. The merge stalls and continues with the next word.
``rst_cfg_n``   Returns every configuration register to its reset value, so the core returns to reduced rate and
                the shadows reload before ``trk_ready`` rises again.
=============== ===========================================================================================

Rate switch
-----------

The rate is changed between runs while hits are still arriving, and traffic need not stop for it. The procedure is:

1. For a switch to full rate, start ``clk_pll`` at 115 MHz and wait until it is stable.
2. Write ``CTRL.rate_full`` (1 for full rate, 0 for reduced rate).
3. Read ``STATUS`` until bit 0 (full rate) or bit 1 (reduced rate) is set. Both bits read low while the mux switches.
4. ``clk_pll`` can be stopped once ``STATUS`` shows reduced rate.

``clk_core`` stops low for at most four periods of each source, about 135 ns, and then runs from the new source. Hits keep being stored during the stop, and tracks, windows and doublets pause and resume without loss (the interface manual, section Rate select). ``trk_ready`` and ``ro_valid`` can fall during the stop as the buffers fill or drain.

Both sources must run from the write until ``STATUS`` shows the new rate, because the mux deselects the old source on the falling edges of that source and only then selects the new one. If ``clk_pll`` stops while full rate is selected, ``clk_core`` stops with it. The block then needs ``rst_cfg_n``, which clears ``CTRL.rate_full``, and ``rst_core_n``, after whose release the mux starts on ``clk_sys``. The core's data in flight is lost and the configuration must be written again. The hit streams and the track link can go on throughout, however long ``clk_pll`` was lost. If ``clk_pll`` comes back before the recovery, ``clk_core`` runs from it again, the partitions empty their slot rings and drop new events until they have counted the trailers that passed, and the recovery is still needed. The bench's ``pll_loss`` case runs this recovery after a loss of 460 events with the reset configuration, and ``pll_return`` after a loss of 300 to 700 events from which ``clk_pll`` came back by itself (testbench manual, sections Long stops of clk_core across many trailers and A clk_pll that comes back by itself). A loss with another configuration has not been simulated.

Reduced rate carries at most 560 kHz of 32-track events (the plan, section Pipeline and rate), so a 1 MHz trigger stream cannot be held at reduced rate for long.

Scan
----

The block has ten scan chains, two in each partition and two at the top. Shift mode is entered with ``scan_mode`` and ``scan_en`` high and the four resets held released. ``scan_mode`` bypasses the reset synchronizers and replaces every clock by ``clk_scan`` at 25 MHz, and every chain element shifts on the rising edge of ``clk_scan``. Functional inputs are ignored while the chains shift. A lockup latch is placed wherever a chain changes clock domain.

========== ============================== ======================================== ============ ===============
chains     level                          domains along the chain                  flip-flops   lockup latches
========== ============================== ======================================== ============ ===============
0, 2, 4, 6 ``u_sector0`` to ``u_sector3`` ``clk_core``                             2,657        0
1, 3, 5, 7 ``u_sector0`` to ``u_sector3`` ``clk_core``, ``clk_sys``                2,657        1
8          top                            ``clk_core``                             2,674        0
9          top                            ``clk_core``, ``clk_cfg``, ``clk_ro``,   2,673        3
                                          ``clk_sys``
========== ============================== ======================================== ============ ===============

Chain ``2N`` and ``2N + 1`` belong to ``u_sectorN`` for N from 0 to 3 (the interface manual, section Clocks, resets and test). The lengths come from the chain reports that scan insertion writes for each level. The partition's figures are those of its current build. The top's figures are those of the current top build, which leaves the clock mux's synchronizers out of the chains. All ten chains of the routed top shift intact in the netlist simulation (``make check-scan`` on the fourth routed top).

Results
-------

The views, the model check and the pin check were run on the databases and sign-off outputs of release 1.0 (run record cebalrai_roi route 8).

============================ =================================================================
check                        result
============================ =================================================================
model check                  18 models, 111 paths, largest difference 4 ps
wrong-mode model             the top's reduced model fails one of the 10 full-mode paths
model without derates        the partition's full slow model as written fails 4 of 6 paths,
                             by up to 0.100 ns at its inputs
pin order                    both levels pass
swapped pair                 fails at north position 132, as it must
============================ =================================================================

The partition's current database has ``clk_core`` and ``clk_sys`` on its west edge, which its setup at the time of that build gave them. Once the setup moves them to the inner edge, the pin check holds the rebuilt partition to the new place and fails on the current database.

Known limits
------------

The current RTL is laid out at both levels (run records roi_sector route 12 and cebalrai_roi route 12). Both levels pass the release sign-off (SIGNOFF PASS with the record compared). A top built with the later tree stage, which mends the ``clk_core`` skew and the duty items below at the tree stage, had not finished (run record cebalrai_roi route 13), so route 12 is the layout of record. Release 1.0 (release record, Release 1.0) is the last release. The open items stand on the pending list with their figures and causes, and the README lists the known weaknesses that no check has yet closed. For integration they mean the following.

======================================= ===================================================================================
open item                               effect at integration
======================================= ===================================================================================
``clk_core`` phase                      The netlist simulation of the rate switch with slow delays sees ``clk_core`` low
                                        phases down to 4.228 ns at the partitions' registers and 4.268 ns at the top's,
                                        against the minimum phase of 4.3 ns. The static duty check misses its budget by
                                        2.2 ps at one group root at slow.
``clk_core`` skew                       One top register (``u_readout/ram_write_data[23]``) takes its clock 0.12 ns after
                                        every other, and the skew across the levels is 0.690 ns at slow against 0.6 ns.
                                        Sign-off timing, which includes that clock, passes.
slot control of release 1.0             Release 1.0 mishandles a readout stall that lets the hit streams run 128 or more
                                        events ahead of the track link, a ``clk_core`` reset while they are so far ahead,
                                        and a ``clk_core`` stop (a lost ``clk_pll`` or a held ``rst_core_n``) across 256 or
                                        more trailers, with or without a reset after it: tracks read another event's hits,
                                        slots are released before their tracks arrive, or the readout stops. The current
                                        RTL mends all of these, and its layout is signed off.
standard-cell views                     The block is signed off, and its models written, on the copy of the kit's
                                        standard-cell views that the flow carries (revision 0.1.3). On the kit's own
                                        revision 0.1.4, whose input pins carry capacitance ranges, the route 12 top misses
                                        flat setup by 0.486 ns and hold by 0.186 ns. Chip timing on revision 0.1.4 will see
                                        such misses inside the block that its models do not show.
======================================= ===================================================================================
