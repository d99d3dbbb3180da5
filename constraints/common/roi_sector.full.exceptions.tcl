# crossings
# close records, count table, trailer counts and the clk_sys reset seen by the core, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $sys_clock] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $sys_clock] -to [get_clocks $core_clock]
# release pointers, close record read pointers and the clk_core reset seen by clk_sys, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $core_clock] -to [get_clocks $sys_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $sys_clock]

# resets
# Flat timing reads this file inside each partition instance too, where get_ports would find the top's ports,
# so the caller names the reset paths.
# rst_core_n asserts asynchronously and is released through the partition's own clk_core synchronizer, so it is bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 {*}$core_reset_paths
set_false_path -hold {*}$core_reset_paths
# rst_sys_n asserts asynchronously and is released through the partition's own clk_sys synchronizer, so it is bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 {*}$sys_reset_paths
# no hold check on the release of rst_sys_n, which its synchronizer retimes
# both resets low together also clear the start synchronizer on clk_core, which retimes its release, so these bounds cover it
set_false_path -hold {*}$sys_reset_paths
