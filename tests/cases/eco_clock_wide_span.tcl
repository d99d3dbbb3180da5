# sixteen pairs ahead of one north strip group, replayed after the edits in
# the fast check session of eco_clock.tcl, which must stop on the widened
# fast span of clk_core
for { set index 0 } { $index < 16 } { incr index } {
  eco_clock_add_pair u_test_mux_core_root_north_0_buffer A u_test_mux_core_root_north_0_delay_ \
    u_test_mux_core_root_north_0_delay_case$index sg13g2_inv_2
}
