set constraints [file dirname [file normalize [info script]]]
source $constraints/common/roi_sector.environment.tcl
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_core clk_sys}]

# test logic
# scan_mode bypasses the reset synchronizers and scan_en holds every scan flip-flop on its scan input
set_case_analysis 1 $mode_inputs
# the tester holds both resets released while the chains shift
set_case_analysis 1 $reset_inputs

# tester clock
# the top's test muxes put clk_scan on both clock pins
create_clock -name clk_scan -period 40.0 [get_ports {clk_core clk_sys}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# links to the top
set core_clock clk_scan
set sys_clock clk_scan
source $constraints/common/roi_sector.links.tcl

# exceptions
source $constraints/common/roi_sector.shift.exceptions.tcl
