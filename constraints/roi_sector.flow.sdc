# orfs reads a copy of this file from its results folder, and the common folder is then found through SDC_FILE
set constraints [file dirname [file normalize [info script]]]
if {![file isdirectory $constraints/common] && [info exists ::env(SDC_FILE)]} {
  set constraints [file dirname [file normalize $::env(SDC_FILE)]]
}
source $constraints/common/roi_sector.environment.tcl
# clock ports get no driving cell, because the timing views written from this file would add its delay to every arc

# test logic
# scan_mode and scan_en are low, and the scan paths between flip-flops stay timed because the kit's scan flip-flops check them whatever scan_en is
set_case_analysis 0 $mode_inputs

# core clock at full rate
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# beam clock
create_clock -name clk_sys -period 25.0 [get_ports clk_sys]
set_clock_uncertainty -setup 0.75 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

# core clock at reduced rate
# Repair sees both rates at once because clk_core_reduced joins clk_core on the same pin, clk_core with full-rate setup and clk_core_reduced, one phase with clk_sys, with the synchronous reduced-rate paths and their hold.
# A second clock on the pin stops the tree builder, so clk_core_reduced is added only once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_clock -name clk_core_reduced -period 25.0 -add [get_ports clk_core]
  set_clock_groups -physically_exclusive -group clk_core -group clk_core_reduced
  set_clock_uncertainty -setup 0.75 [get_clocks clk_core_reduced]
  set_clock_uncertainty -hold 0.05 [get_clocks clk_core_reduced]
  # At reduced rate and while shifting, clk_sys and clk_core part at the top's clock mux and reach the two pins
  # through separate trunks of about 3 ns, whose on-chip variation (5% each way) takes about 0.3 ns off hold between
  # the two clocks that the pins' ideal clocks never show; the flat timing of the fifth routed top missed hold by up to
  # 0.209 ns at these crossings. Repair therefore keeps 0.3 ns of hold margin on every path between the two clocks.
  set_clock_uncertainty -hold 0.3 -from [get_clocks clk_sys] -to [get_clocks clk_core_reduced]
  set_clock_uncertainty -hold 0.3 -from [get_clocks clk_core_reduced] -to [get_clocks clk_sys]
}

# bank clock pins
# Hold at the bank inputs is repaired against estimated wires, and sign-off's extraction took up to 0.115 ns more off it, because the banks' hold time grows with the slew at their clock pins. Repair therefore sees 0.1 ns more uncertainty there.
set_clock_uncertainty -hold 0.15 [get_pins {u_bank_*/u_ram/A_CLK u_bank_*/u_ram/B_CLK}]

# links to the top at full rate
set core_clock clk_core
set sys_clock clk_sys
source $constraints/common/roi_sector.links.tcl

# crossings at full rate
# close records, count table and the clk_sys reset seen by the core
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_sys] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core]
# release pointers, record read pointers and the clk_core reset seen by clk_sys
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys]

# resets
# both reset pins assert asynchronously and are released through the partition's own synchronizers
set_max_delay -ignore_clock_latency 8.695 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_sys_n, bounded by one clk_sys period
set_max_delay -ignore_clock_latency 25.0 -from [get_ports rst_sys_n]
set_false_path -hold -from [get_ports rst_sys_n]
