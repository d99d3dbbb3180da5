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

# crossing capture registers
# The kit's scan flip-flops check D against the clock whatever SCE holds, and while the chains shift scan_en holds SCE high, so D carries nothing. Under clk_scan the short clk_cfg and clk_ro trees (2.7 ns targets, against 5.1 ns for clk_core) show as hold misses of up to 4 ns on the D inputs that their crossings feed in the core, so hold is left out there, and only there. The scan shift simulation shows every chain flip-flop taking SCD in this mode.
set crossing_captures [get_pins -hierarchical {u_shadow?shadow_*/D u_shadow?u_sync_request?stage*/D u_readout?g_read_sync*/D u_regs?u_sync_*_request?stage*/D}]
set_false_path -hold -to $crossing_captures
