set constraints [file dirname [file normalize [info script]]]
source $constraints/common/cebalrai_roi.environment.tcl
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {clk_pll clk_sys clk_ro clk_cfg clk_scan}]

# test logic
# scan_mode puts clk_scan on every clock input and bypasses the reset synchronizers, and scan_en holds every scan flip-flop on its scan input
set_case_analysis 1 $mode_inputs
# the tester holds every reset released while the chains shift
set_case_analysis 1 $reset_inputs
# the port registers load from their scan inputs while the chains shift, so the functional inputs are ignored and held low
set_case_analysis 0 [concat $hit_inputs $track_inputs $readout_inputs $register_inputs]

# tester clock
# the tester drives clk_scan on every clock pin, and the test muxes pass only the one on the clk_scan pin
create_clock -name clk_scan -period 40.0 [get_ports {clk_scan clk_pll clk_sys clk_ro clk_cfg}]
set_clock_uncertainty -setup 1.2 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# scan ports
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival clk_scan]
set_input_delay {*}$tester -max 10.0 $scan_inputs
set_input_delay {*}$tester -min 0.0 $scan_inputs
set_output_delay {*}$tester -max 10.0 $scan_outputs
set_output_delay {*}$tester -min 0.0 $scan_outputs

# functional outputs
# no neighbour samples the functional outputs while the chains shift, so they are only bounded within one clk_scan period
set_max_delay -ignore_clock_latency 40.0 -to [concat $track_outputs $readout_outputs $register_outputs]
