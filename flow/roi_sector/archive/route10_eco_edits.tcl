# Edits of the route 10 partition ECO, by instance names of that netlist. The
# current flow does not run them.
# fifth build
# Sign-off found the window queue's clock-gate enables up to 0.2 ns late at the
# slow corner, each the output of a nor2b_1 that drives about 110 fF of gate
# and wire with a 1.5 ns slew, and one count-table flip-flop driving 302.5 fF
# against its 300 fF limit. Each of those drivers takes the next size up.
set block [ord::get_db_block]
set gates 0
foreach inst [$block getInsts] {
  if { ![string match u_win_in/g_entry*u_gate/u_cell [$inst getName]] } {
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
swap_master {u_writer_a/counts\[386\]$_DFF_P_} sg13g2_sdfrbpq_2

# sixth build
# With the clock pins on the inner edge, sign-off found five clk_core paths of
# the readers up to 0.33 ns short at the slow corner, behind chains of
# sg13g2_buf_1 from placement repair and a gated launch clock 0.26 ns later
# than the capture clock, and two bank inputs 0.04 ns over the SRAM's slew
# limit. Both are repaired on the extracted parasitics. The repair may size
# across footprints, since the cells on those paths are sg13g2_buf_1 and the
# changed cells are routed again. This session reads nominal parasitics, and
# read +0.17 ns on the path that sign-off, with its capacitance at 1.12 times
# nominal for the slow corner, reads at -0.33 ns, so setup is repaired to a
# margin of 0.5 ns.
repair_design -slew_margin 20 -cap_margin 15
repair_timing -setup -setup_margin 0.5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
