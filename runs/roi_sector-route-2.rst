roi_sector, second pass to GDS
==============================

The second pass fixed the faults that sign-off found in the first (see the first pass's record). Tie cells and the lockup latch's net now have names of their own, every scan port has a buffer after stitching, the SRAM output pins are repaired like any driver, and the hold margin was raised. The partition was rebuilt from synthesis to GDS and its three timing views, and sign-off was run again for the timing, layout and logic groups (``signoff run signoff/roi_sector.toml --only timing,layout,logic``), then for crossings and structure once the configuration named the count table by its register name. DRC, LVS and gate-level simulation were not run.

=================================== ================ ================
item                                first pass       second pass
=================================== ================ ================
setup, full, slow                   +0.165 ns        +0.123 ns
hold, worst corner                  -0.032 ns        +0.006 ns (fast)
nets without parasitics             746              0
netlist readable by sign-off        no               yes
equiv, rtl                          could not run    pass
structure, crossings                could not run    pass
power, IR drop                      could not run    18.96 mW, 0.05%
slew, capacitance, fanout           3 faults         1 fault
clk_core skew (sign-off figure)                      0.370 ns
placed cells (sign-off figure)      29,311           30,082
=================================== ================ ================

The one remaining electrical fault is the slew at ``u_bank_a0/u_ram/A_MEN``, 0.661 ns against the macro's 0.595 ns at the slow corner in every mode. It is the write enable of a layer-A bank, driven from the writer on ``clk_sys``. It stays in the pending list until the flow buffers that pin.

Power was taken from the bench's full-rate workload run at the typical corner, with 100% of pins annotated. The drop is small because sign-off feeds the grid from every TopMetal1 strap of the partition.

A third build of the same flow, with the hold margin and the repair of the SRAM pins settled, gave +0.108 ns of setup and +0.049 ns of hold at sign-off, 29,456 placed cells and 0.291 ns of clk_core skew. Every timing, layout and logic check passed except the same slew, now 0.612 ns against 0.595 ns at ``u_bank_a0/u_ram/A_MEN``.
