set constraints [file dirname [file normalize [info script]]]
source $constraints/common/cebalrai_roi.environment.tcl
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_pll clk_sys clk_ro clk_cfg clk_scan}]

# test logic
# scan_mode and scan_en are low in functional operation
set_case_analysis 0 $mode_inputs

# concentrator pll
create_clock -name clk_pll -period 8.695 [get_ports clk_pll]
set_clock_uncertainty -setup 0.261 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

# core clock
# full rate keeps the glitch-free mux on clk_pll, so both select flip-flops are fixed for the whole mode
set_case_analysis 1 [concat $select_pll $select_sys_n]
set_case_analysis 0 [concat $select_pll_n $select_sys]
# clk_core is named at the root of its tree, behind the core test mux, and follows clk_pll through the mux
create_generated_clock -name clk_core -source [get_ports clk_pll] -master_clock clk_pll -combinational $core_root
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# beam clock
create_clock -name clk_sys -period 25.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# readout clock
create_clock -name clk_ro -period 12.5 [get_ports clk_ro]
set_clock_uncertainty -setup 0.375 [get_clocks clk_ro]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ro]

# slow control clock
create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# scan ports
# scan_in is ignored while scan_en is low, so it is held low to keep the first scan inputs of the chains out of functional timing
set_case_analysis 0 $scan_inputs

source $constraints/common/cebalrai_roi.budgets.tcl

# chain ends on clk_core
# nothing reads scan_out outside shift mode, so 90% of the period is left to the path from the last scan flip-flop
set chain_ends [at_mean_arrival clk_core]
set_output_delay {*}$chain_ends -max 0.87 $scan_outputs
set_output_delay {*}$chain_ends -min 0.0 $scan_outputs

# crossings
# track buffer write pointer and words, and the clk_sys reset seen by the core, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_sys] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]
# track buffer read pointer, shadows loaded and the clk_core reset seen by clk_sys, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]
# readout buffer write pointer and the clk_core reset seen by clk_ro, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ro]
# readout buffer read pointer and the clk_ro reset seen by the core, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_ro] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks clk_core]
# shadow update request with its held register words and the clk_cfg reset seen by the shadows, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# update acknowledge, shadows loaded and the core status snapshot with its acknowledge, bounded by one clk_core period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# clk_sys status snapshot with its acknowledge, bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_sys] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_cfg]
# clk_sys snapshot request, bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_cfg] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_sys]
# rate select into the clock mux's own clk_pll synchronizer, bounded by one clk_pll period
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_cfg] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pll]

# scan hops
# A chain changes clock through a lockup latch, and the hop carries data only in shift mode, so here it is bounded like a crossing.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency 8.695 -through $lockups -comment "scan hop through a lockup latch, bounded by one clk_pll period"
  set_false_path -hold -through $lockups -comment "scan hop through a lockup latch, which carries no data outside shift mode"
}

# resets
# a reset port asserts asynchronously and is released through a synchronizer in each domain that it clears, so it is bounded by one period of the fastest of those clocks
# rst_core_n also clears the clock mux, whose select path runs on clk_pll
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# the partitions release their own copy of rst_core_n, so their pins carry its bound
set_max_delay -ignore_clock_latency 8.695 -to [get_pins u_sector*/rst_core_n]
# rst_ro_n clears the clk_ro side of the readout buffer
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_ro_n]
set_false_path -hold -from [get_ports rst_ro_n]
# rst_cfg_n clears the register port and the configuration
set_max_delay -ignore_clock_latency 100.0 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
# rst_sys_n clears the clk_sys logic of the top and the partitions
set_max_delay -ignore_clock_latency 25.0 -from [get_ports rst_sys_n]
set_false_path -hold -from [get_ports rst_sys_n]
# the partitions release their own copy of rst_sys_n, so their pins carry its bound
set_max_delay -ignore_clock_latency 25.0 -to [get_pins u_sector*/rst_sys_n]
