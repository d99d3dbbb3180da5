# link block
set hit_inputs [get_ports {hit_a*_valid hit_a*_data[*] hit_b*_valid hit_b*_data[*]}]
set track_inputs [get_ports {trk_valid trk_curv[*] trk_phi[*] trk_z0[*] trk_cot[*] trk_id[*] trk_event[*] trk_eoe}]
set track_outputs [get_ports trk_ready]

# framer
set readout_inputs [get_ports ro_ready]
set readout_outputs [get_ports {ro_valid ro_data[*]}]

# register port
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]

# resets and test
set reset_inputs [get_ports {rst_sys_n rst_core_n rst_ro_n rst_cfg_n}]
set mode_inputs [get_ports {scan_mode scan_en}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# clock mux
# a ? stands for the hierarchy separator, which is / in the flow's netlists and . in a flattened one
set core_root [get_pins -hierarchical u_test_mux_core?u_nand_out/Y]
set select_pll [get_pins -hierarchical u_clock_mux?u_select_pll/Q]
set select_pll_n [get_pins -hierarchical u_clock_mux?u_select_pll/Q_N]
set select_sys [get_pins -hierarchical u_clock_mux?u_select_sys/Q]
set select_sys_n [get_pins -hierarchical u_clock_mux?u_select_sys/Q_N]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [concat $hit_inputs $track_inputs $readout_inputs $register_inputs $reset_inputs $mode_inputs $scan_inputs]
set_load 0.010 $track_outputs
set_load 0.050 $readout_outputs
set_load 0.020 [concat $register_outputs $scan_outputs]

source [file join [file dirname [info script]] derate.tcl]
