# The top's closing pass, on the antenna pass's routes
# Sign-off of the clean run's top (run record cebalrai_roi route 7) read two
# misses that no ECO session had seen:
# - setup -0.180 ns at slow in full mode, u_shadow/shadow_tol_col[0] to
#   u_sector1/par_tol_col[0], where the ECO's repair (then its second pass)
#   had read +0.155 ns. That repair times setup before it puts its repeaters
#   on the nets that routing took round the partitions, and three of them
#   (sg13g2_buf_4 on 250 to 290 fF) went onto that path after it was timed;
# - shift-mode hold -0.005 ns at fast at u_extrap/sum_phi_lo[6] from
#   scan_in[9] (eco_close_shift.tcl mends that one).
# This pass reads parasitics extracted from the routes that sign-off reads,
# scaled per corner as sign-off scales them (C_UNIT 1.12 PF at slow, 0.88 PF
# at fast, written by the stage's recipe), and repairs setup by sizing and
# pin swaps only, then full-mode hold, with the ECO repair's margins.
source $::env(FLOW_BLOCK)/eco_grt.tcl
foreach corner {slow fast} {
  set spef $::env(ECO_SPEF_[string toupper $corner])
  read_spef -corner $corner $spef
  puts "eco: $corner corner reads $spef"
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end

# latest clk_core sink of the top
# On the top built at 2bb1f04 the tree stage had put a buffer on the 540 um
# leaf wire to u_readout/ram_write_data[23], whose clock then came 0.12 ns
# after any other top register's, and the clk_core skew across the levels
# read 0.690 ns against 0.6 (make check-clocks). While the latest register's
# clock comes over 0.05 ns after the next one's through a buffer that drives
# it alone, that buffer is taken out and the leaf drives the wire. The
# useful-skew stages of the ECO are left.
set clock_sinks {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
  set iterm [sta::sta_to_db_pin $pin]
  if { ![[[$iterm getInst] getMaster] isBlock] } {
    lappend clock_sinks [list [get_property $pin arrival_max_rise] $iterm]
  }
}
set clock_sinks [lsort -real -decreasing -index 0 $clock_sinks]
while { [llength $clock_sinks] > 1 } {
  lassign [lindex $clock_sinks 0] latest iterm
  set next [lindex $clock_sinks 1 0]
  if { $latest - $next <= 0.05 } {
    break
  }
  set net [$iterm getNet]
  set buffer [[output_iterm $net] getInst]
  set loads {}
  set diodes {}
  foreach other [$net getITerms] {
    if { [string match sg13g2_antenna* [[[$other getInst] getMaster] getName]] } {
      lappend diodes [$other getInst]
    } elseif { [$other isInputSignal] } {
      lappend loads $other
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if { ![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength $loads] != 1 ||
       [string match eco_skew* [$buffer getName]] } {
    puts [format "eco: %s is the latest clk_core sink at %.3f ns, %.3f ns after the next, and is left" $name $latest [expr { $latest - $next }]]
    break
  }
  set leaf [[$buffer findITerm A] getNet]
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  $iterm disconnect
  $iterm connect $leaf
  puts [format "eco: %s taken out of the clock of %s (%.3f ns, %.3f ns after the next)" [$buffer getName] $name $latest [expr { $latest - $next }]]
  $buffer setDoNotTouch 0
  odb::dbInst_destroy $buffer
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  if { [$leaf getWire] ne "NULL" } {
    odb::dbWire_destroy [$leaf getWire]
  }
  set clock_sinks [lrange $clock_sinks 1 end]
}

repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose
source $::env(FLOW_BLOCK)/eco_chains.tcl
report_worst_slack -max
report_worst_slack -min
