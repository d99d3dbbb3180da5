# one inverter of a matching pair bypassed, for eco_clock.tcl through
# ECO_REPLAY, which must stop with an error and write nothing
set chain [eco_clock_chain u_test_mux_core_root_north_1_buffer A u_test_mux_core_root_north_1_delay_]
set inverter [lindex $chain end]
set source [[input_iterm $inverter A] getNet]
set inner [[output_iterm_of $inverter] getNet]
foreach iterm [$inner getITerms] {
  if { [$iterm isInputSignal] } {
    $iterm disconnect
    $iterm connect $source
  }
}
odb::dbInst_destroy $inverter
odb::dbNet_destroy $inner
