set constraints [file dirname [file normalize [info script]]]
source $constraints/common/roi_sector.environment.tcl
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_core clk_sys}]

# test logic
# scan_mode and scan_en are low in functional operation
set_case_analysis 0 $mode_inputs

# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# beam clock
create_clock -name clk_sys -period 25.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# links to the top
set core_clock clk_core
set sys_clock clk_sys
source $constraints/common/roi_sector.links.tcl

# crossings
# close records, count table and the clk_sys reset seen by the core, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_sys] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]
# release pointers, close record read pointers and the clk_core reset seen by clk_sys, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]

# resets
# rst_core_n asserts asynchronously and is released through the partition's own clk_core synchronizer, so it is bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_sys_n asserts asynchronously and is released through the partition's own clk_sys synchronizer, so it is bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 -from [get_ports rst_sys_n]
# no hold check on the release of rst_sys_n, which its synchronizer retimes
set_false_path -hold -from [get_ports rst_sys_n]
