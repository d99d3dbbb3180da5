# window and doublet links, tolerances and chains on clk_core
set core_inputs [get_ports {win_valid win_first win_data[*] dbl_ready par_tol_row[*] par_tol_col[*] scan_in[*]}]
set core_outputs [get_ports {win_ready dbl_valid dbl_first dbl_data[*] scan_out[*]}]

# hit streams and drop pulses on clk_sys
set sys_inputs [get_ports {hit_a_valid hit_a_data[*] hit_b_valid hit_b_data[*]}]
set sys_outputs [get_ports {par_drop_a par_drop_b}]

# resets and test
set reset_inputs [get_ports {rst_core_n rst_sys_n}]
set mode_inputs [get_ports {scan_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $core_inputs $sys_inputs $reset_inputs $mode_inputs]
# an output drives the top's wire to its first repeater, up to 200 um of Metal2 (about 35 fF) and a buffer input
set_load 0.040 [concat $core_outputs $sys_outputs]

source [file join [file dirname [info script]] derate.tcl]
