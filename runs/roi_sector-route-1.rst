roi_sector, first pass to GDS
=============================

The first full-size partition (``READERS`` = 2) was taken from RTL to GDS with the flow's defaults for IHP and the project's floorplan, at ``NUM_CORES`` = 4, in about 38 minutes. Sign-off was then run on the routed database for the timing, layout and logic groups (``signoff run signoff/roi_sector.toml --only timing,layout,logic``). DRC, LVS and the function group were not run.

============================= ============ =========== =========== ===========
stage                         setup, slow  hold, slow  hold, fast  cells
============================= ============ =========== =========== ===========
placement (ideal clocks)      +0.671 ns    -0.486 ns   -0.203 ns   26,706
clock tree                    +0.251 ns    +0.077 ns   +0.047 ns   29,226
final report of the flow      +0.448 ns    -0.009 ns   -0.007 ns   29,311
sign-off, extracted           +0.165 ns    -0.032 ns   -0.023 ns
============================= ============ =========== =========== ===========

Global routing had no overflow (Metal2 64%, Metal3 63%, Metal4 25%, Metal5 15% used) and detailed routing ended with no violations and no antenna violations. Utilization was 53.0% after placement and 58.6% after the tree, hold repair and routing.

Sign-off passed placement, antenna, grid, macros, routing, corners, clocks, constrained, exceptions and sdc. It failed or could not run these:

- equiv, rtl, structure, crossings, power and ir stopped at reading the netlist: ``final.v:87740: ERROR: Failed to detect width for identifier \u_bank_a0/_3__184``. The flow's shared tie cells were named after the net they drive, and Verilog does not allow a cell and a net of one name.
- parasitics: 746 of 29,296 loaded nets had no or partial parasitics, among them the tie nets.
- electrical: ``u_bank_a0/u_ram/B_DOUT[20]`` drove 78.9 fF against the macro pin's 64 fF, and ``scan_in[0]`` and ``scan_out[0]`` met logic with no buffer after scan stitching.
- slack: hold missed by up to 32 ps on SRAM inputs (``u_writer_a/write_data[0]`` to ``u_bank_a0/u_ram/A_DIN[0]``), because nothing repaired hold after routing and the hold margin was 50 ps.

The fixes go into the flow: tie cells get names of their own, a buffer is put at every scan port after stitching, macro outputs are repaired, and the hold margin is raised.
