source /opt/signoff/sdc.tcl

# link block on clk_sys
set link [at_mean_arrival clk_sys]
set_input_delay {*}$link -max 10.0 [concat $hit_inputs $track_inputs]
set_input_delay {*}$link -min 0.0 [concat $hit_inputs $track_inputs]
set_output_delay {*}$link -max 10.0 $track_outputs
set_output_delay {*}$link -min 0.0 $track_outputs

# framer on clk_ro
set framer [at_mean_arrival clk_ro]
set_input_delay {*}$framer -max 5.6 $readout_inputs
set_input_delay {*}$framer -min 0.0 $readout_inputs
set_output_delay {*}$framer -max 5.6 $readout_outputs
set_output_delay {*}$framer -min 0.0 $readout_outputs

# register port on clk_cfg
set slow_control [at_mean_arrival clk_cfg]
set_input_delay {*}$slow_control -max 50.0 $register_inputs
set_input_delay {*}$slow_control -min 0.0 $register_inputs
set_output_delay {*}$slow_control -max 50.0 $register_outputs
set_output_delay {*}$slow_control -min 0.0 $register_outputs
