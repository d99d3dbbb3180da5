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

repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose
source $::env(FLOW_BLOCK)/eco_chains.tcl
report_worst_slack -max
report_worst_slack -min
