# orfs reads a copy of this file from its results folder, and the common folder is then found through SDC_FILE
set constraints [file dirname [file normalize [info script]]]
if {![file isdirectory $constraints/common] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/common/cebalrai_roi.environment.tcl
# clock ports get no driving cell, because the timing views written from this file would add its delay to every arc

# test logic
# scan_mode and scan_en are low, and the scan paths between flip-flops stay timed because the kit's scan flip-flops check them whatever scan_en is
set_case_analysis 0 $mode_inputs
# scan_in is ignored while scan_en is low
set_case_analysis 0 $scan_inputs

# concentrator pll
create_clock -name clk_pll -period 8.695 [get_ports clk_pll]
set_clock_uncertainty -setup 0.261 [get_clocks clk_pll]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pll]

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

# core clock
# Repair sees both rates at once because the select flip-flops are left free, so clk_pll and clk_sys both reach the core registers through the mux, clk_pll with full-rate setup and clk_sys with the synchronous reduced-rate paths and their hold.
# Two generated clocks on the root pin stop the tree builder, so clk_core and clk_core_reduced take over from them only once the tree is built.
# They are clocks of their own at the root here, not generated ones: with both corners in one session a generated clock's source latency takes the slow corner's mux delay at the fast corner too, and repair then sees 0.6 ns of false hold skew on every core path. Only reduced-rate crossings to clk_sys depend on that latency, so clk_core_reduced gets the fast corner's mux delay, which the tree stage measures, and its setup at 25 ns is left about 0.6 ns short at slow.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {![info exists ::core_root_latency]} {
    error "the mux delay to the core root is not measured"
  }
  create_clock -name clk_core -period 8.695 $core_root
  create_clock -name clk_core_reduced -period 25.0 -add $core_root
  set_clock_latency -source $::core_root_latency [get_clocks clk_core_reduced]
  set_clock_groups -logically_exclusive -group clk_core -group clk_core_reduced
  set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
  set_clock_uncertainty -setup 0.75 [get_clocks clk_core_reduced]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_core_reduced}]
  # In silicon one source at a time passes the mux. With the select flip-flops free, clk_pll and clk_sys would also reach the core registers beside the clocks generated from them and time them against each other, so the two stop just past the root.
  set root_loads [get_pins -of_objects [get_nets -of_objects $core_root] -filter "direction == input"]
  set_sense -type clock -stop_propagation -clocks [get_clocks {clk_pll clk_sys}] $root_loads
  set full_core clk_core
  set reduced_core clk_core_reduced
} else {
  set full_core clk_pll
  set reduced_core clk_sys
}

# readout buffer clock pins
# As at the partition's banks, hold at the SRAM inputs is repaired against estimated wires and sign-off's extraction takes up to 0.115 ns more off it, so repair sees 0.1 ns more uncertainty there.
set_clock_uncertainty -hold 0.15 [get_pins {u_readout/u_ram_*/u_ram/A_CLK u_readout/u_ram_*/u_ram/B_CLK}]

source $constraints/common/cebalrai_roi.budgets.tcl

# chain ends at full rate
set chain_ends [at_mean_arrival $full_core]
set_output_delay {*}$chain_ends -max 0.87 $scan_outputs
set_output_delay {*}$chain_ends -min 0.0 $scan_outputs

# crossings at full rate
# track buffer pointer and words, clk_sys reset seen by the core
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_sys] -to [get_clocks $full_core]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks $full_core]
# track buffer read pointer, shadows loaded, clk_core reset seen by clk_sys
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $full_core] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks $full_core] -to [get_clocks clk_sys]
# readout buffer write pointer, clk_core reset seen by clk_ro
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $full_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks $full_core] -to [get_clocks clk_ro]
# readout buffer read pointer, clk_ro reset seen by the core
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_ro] -to [get_clocks $full_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks $full_core]
# shadow update request and its held words, clk_cfg reset seen by the shadows
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_cfg] -to [get_clocks $full_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks $full_core]
# update acknowledge, shadows loaded, core status snapshot
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks $full_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks $full_core] -to [get_clocks clk_cfg]
# clk_sys status snapshot and its acknowledge
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_sys] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_cfg]
# clk_sys snapshot request and rate select
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_cfg] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_sys]

# crossings inside the clock mux
# with the select flip-flops free, the rate select, each select's hold-off of the other source and the mux state reported to the register port are crossings too
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_cfg] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_pll]
# clk_pll select holding off the clk_sys request
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pll] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_sys]
# clk_sys select holding off the clk_pll request
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_sys] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_pll]
# mux state into the STATUS synchronizers
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_pll] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_cfg]

# crossings at reduced rate
# clk_sys and the reduced core clock are one phase and need none, so only the readout and register port crossings are bounded
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks $reduced_core] -to [get_clocks clk_ro]
set_false_path -hold -from [get_clocks $reduced_core] -to [get_clocks clk_ro]
# readout buffer read pointer, clk_ro reset seen by the core
set_max_delay -ignore_clock_latency 12.5 -from [get_clocks clk_ro] -to [get_clocks $reduced_core]
set_false_path -hold -from [get_clocks clk_ro] -to [get_clocks $reduced_core]
# shadow update request and its held words
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks clk_cfg] -to [get_clocks $reduced_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks $reduced_core]
# update acknowledge, shadows loaded, core status snapshot
set_max_delay -ignore_clock_latency 25.0 -from [get_clocks $reduced_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks $reduced_core] -to [get_clocks clk_cfg]

# scan hops
# a chain changes clock through a lockup latch, and the hop carries data only in shift mode
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency 8.695 -through $lockups
  set_false_path -hold -through $lockups
}

# resets
# every reset port asserts asynchronously and is released through synchronizers, bounded by one period of the fastest clock it clears
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# the partitions' own copy of rst_core_n
set_max_delay -ignore_clock_latency 8.695 -to [get_pins u_sector*/rst_core_n]
# readout side of rst_ro_n
set_max_delay -ignore_clock_latency 12.5 -from [get_ports rst_ro_n]
set_false_path -hold -from [get_ports rst_ro_n]
# register port side of rst_cfg_n
set_max_delay -ignore_clock_latency 100.0 -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports rst_cfg_n]
# clk_sys logic of the top and partitions
set_max_delay -ignore_clock_latency 25.0 -from [get_ports rst_sys_n]
set_false_path -hold -from [get_ports rst_sys_n]
# the partitions' own copy of rst_sys_n
set_max_delay -ignore_clock_latency 25.0 -to [get_pins u_sector*/rst_sys_n]
