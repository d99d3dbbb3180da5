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

# crossings and resets
# flat timing of both levels reads the same file for each partition instance
set core_reset_paths [list -from [get_ports rst_core_n]]
set sys_reset_paths [list -from [get_ports rst_sys_n]]
source $constraints/common/roi_sector.full.exceptions.tcl
