# window queue clock-gate enables
# Sign-off of earlier builds found these enables up to 0.2 ns late at the slow
# corner, each the output of a nor2b_1 that drives about 110 fF of gate and
# wire with a 1.5 ns slew. Each driver takes the next size up.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match u_win_in?g_entry*u_gate?u_cell [$inst getName]] } {
    continue
  }
  set driver [output_iterm [[input_iterm $inst GATE] getNet]]
  set master [[[$driver getInst] getMaster] getName]
  if { [regexp {^(sg13g2_\w+)_1$} $master -> base] && [[ord::get_db] findMaster ${base}_2] ne "NULL" } {
    swap_master [[$driver getInst] getName] ${base}_2
    incr gates
  }
}
puts "eco: $gates clock-gate enable drivers sized up"
if { $gates == 0 } {
  error "eco: no window queue clock gate found"
}

# repair on extracted parasitics
# Sign-off scales the extracted capacitance by 1.12 at the slow corner. Read
# with nominal capacitance, the repair left a reader's request path at +0.46 ns
# here and -0.037 ns at sign-off, so the slow corner reads a scaled copy. Even
# so, sign-off's own extraction read that path 0.12 ns worse than this repair
# left it (+0.102 ns here, -0.016 ns at sign-off on route 12), so the repair
# keeps 0.25 ns. The
# repair may size across footprints, since the changed cells are routed again.
# It adds, removes and clones nothing: inside the incremental global route,
# rebuffering a net whose sink had just been resized stopped the session
# (RSZ-0074, found route to 1 pins, expected 2), and a buffer removal crashed it
# (signal 11 in the resizer's stitchTrees).
set scaled [file rootname $::env(ECO_SPEF)]_slow.spef
exec sed {s/^\*C_UNIT 1 PF */*C_UNIT 1.12 PF/} $::env(ECO_SPEF) > $scaled
if { [catch { exec grep -qx {\*C_UNIT 1.12 PF} $scaled }] } {
  error "eco: $scaled has no scaled C_UNIT"
}
read_spef -corner slow $scaled
report_worst_slack -max
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.05 -verbose
