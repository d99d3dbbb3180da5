roi_sector, seventh build: clock pins on the inner edge
=======================================================

The partition was built again from synthesis (``make abstract-roi_sector``, ``NUM_CORES`` = 4) with its ``clk_core`` and ``clk_sys`` pins moved from the outer edge to the middle of the inner edge, where the top's H-tree reaches all four partitions at equal length (plan, section Clock distribution). The RTL differs from the sixth build only in the assertions of af09bbf, and the bench's testbench now holds the two reset cases of the run record cebalrai_roi bench 1.

Cause and fix
-------------

The first sign-off of the rebuilt partition failed two checks that the sixth build had passed. Full-mode setup missed by 0.332 ns at the slow corner on five reader paths (``g_reader[1].u_reader/tag[0]`` to ``nonempty``), whose data ran through chains of ``sg13g2_buf_1`` from placement repair and whose launch clock, behind a clock gate, came 0.26 ns after the capture clock. Two bank inputs were 0.04 ns over the SRAM's slew limit (``u_bank_b1/u_ram/A_ADDR[4]`` 0.632 ns against 0.595 ns).

The ECO stage then gained design and timing repair on the extracted parasitics. Two attempts did not reach sign-off: with matched footprints the repair could not size the ``sg13g2_buf_1`` cells, and without that restriction it still saw +0.17 ns on the worst path, because the ECO session reads nominal parasitics while sign-off's slow corner takes 1.12 times the nominal capacitance. The third attempt repairs setup to a margin of 0.5 ns, which left the session's worst path at +0.481 ns (14 cells resized, 7 hold buffers).

=============================================== ================ ================
item                                            first sign-off   after the ECO
=============================================== ================ ================
setup, full, slow                               -0.332 ns        +0.259 ns
hold, worst over modes and corners              not read         +0.021 ns (shift, fast)
slew misses, slow                               2                0
``clk_core`` mean insertion, slow and fast      1.959, 0.845 ns  1.959, 0.845 ns
``clk_sys`` mean insertion, slow and fast       1.666, 0.716 ns  1.666, 0.716 ns
=============================================== ================ ================

The insertion figures are those of ``make sector-latency``. Against the sixth build (1.853 ns and 1.760 ns at slow) the partition's ``clk_core`` registers now come 0.29 ns after its ``clk_sys`` registers, and the top matches each of its groups to the partitions' registers of its own clock, with the pins of both clocks on one target.

What was not run
----------------

The two ECO attempts that did not reach sign-off were judged from the ECO session and from sign-off's timing alone; their logs were overwritten. The bench, coverage, mutant and gate-level items of sign-off carry the top's ``rate_switch`` fault, which stands in the pending list.
