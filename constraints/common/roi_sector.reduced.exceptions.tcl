# resets
# Flat timing reads this file inside each partition instance too, where get_ports would find the top's ports,
# so the caller names the reset paths.
# rst_core_n asserts asynchronously and is released through the partition's own clk_core synchronizer, so it is bounded by one clk_core period
set_max_delay -ignore_clock_latency 25.0 {*}$core_reset_paths
set_false_path -hold {*}$core_reset_paths
# rst_sys_n asserts asynchronously and is released through the partition's own clk_sys synchronizer, so it is bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 {*}$sys_reset_paths
# no hold check on the release of rst_sys_n, which its synchronizer retimes
# both resets low together also clear the start synchronizer on clk_core, which retimes its release, so these bounds cover it
set_false_path -hold {*}$sys_reset_paths
