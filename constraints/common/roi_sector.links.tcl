source /opt/signoff/sdc.tcl

# every link to the top is registered at both ends, and 65% of each period is left to the top's side of it
set top_share 0.65

# window and doublet links
set core_link [at_mean_arrival $core_clock]
set core_budget [expr {$top_share * [get_property [get_clocks $core_clock] period]}]
set_input_delay {*}$core_link -max $core_budget $core_inputs
set_input_delay {*}$core_link -min 0.0 $core_inputs
set_output_delay {*}$core_link -max $core_budget $core_outputs
set_output_delay {*}$core_link -min 0.0 $core_outputs

# hit streams and drop pulses
set sys_link [at_mean_arrival $sys_clock]
set sys_budget [expr {$top_share * [get_property [get_clocks $sys_clock] period]}]
set_input_delay {*}$sys_link -max $sys_budget $sys_inputs
set_input_delay {*}$sys_link -min 0.0 $sys_inputs
set_output_delay {*}$sys_link -max $sys_budget $sys_outputs
set_output_delay {*}$sys_link -min 0.0 $sys_outputs
