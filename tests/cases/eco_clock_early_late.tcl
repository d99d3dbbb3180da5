# clock groups moved by hand, for eco_clock.tcl through ECO_REPLAY in all
# three of its sessions: a west strip group made early, a north strip group
# late, and the four clk_sys partitions early
foreach index {0 1 2} {
  eco_clock_remove_pair u_test_mux_core_root_west_1_buffer A u_test_mux_core_root_west_1_delay_
  eco_clock_add_pair u_test_mux_core_root_north_2_buffer A u_test_mux_core_root_north_2_delay_ \
    u_test_mux_core_root_north_2_delay_case$index sg13g2_inv_2
}
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
  foreach index {0 1} {
    eco_clock_remove_pair u_test_mux_sys_root_${sector}_buffer_first A u_test_mux_sys_root_${sector}_delay_
  }
}
