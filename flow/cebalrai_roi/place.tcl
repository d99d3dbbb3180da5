# design repair after legalizing
# Design repair puts its buffers on Steiner points, and a point over a
# partition is legalized to the nearest free site, up to 2.7 mm from the
# buffer's loads in the first routed builds. Those nets, and the scan_mode,
# scan_en and chain input nets, which the flow's constraints hold at 0 and
# design repair leaves alone, reached the partitions with slews up to 5.4 ns.
# Design repair therefore runs again on the legal placement until it has
# nothing left to do, with the case analysis lifted, and with margins and a
# wire length limit that allow for the detours that the router takes round
# the partitions.
source $::env(FLOW_COMMON)/procs.tcl
set scan_ports [get_ports {scan_mode scan_en scan_in[*]}]

# The test muxes' select inputs are kept as built, and design repair stops on
# a net with such a load, so each such cell takes its select from a buffer of
# its own beside it.
foreach port $scan_ports {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![$inst isDoNotTouch] } {
      continue
    }
    lassign [$inst getLocation] x y
    set name [string map {/ _} [$inst getName]]_[[$iterm getMTerm] getName]_select
    set buffer [new_inst sg13g2_buf_2 ${name}_buffer [um $x] [um $y]]
    set select [new_net $name]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $select
    $inst setDoNotTouch 1
    [input_iterm $buffer A] connect $net
    [input_iterm $buffer X] connect $select
  }
}
global_connect
detailed_placement

unset_case_analysis $scan_ports
for { set round 0 } { $round < 4 } { incr round } {
  estimate_parasitics -placement
  set before [llength [[ord::get_db_block] getInsts]]
  repair_design -max_wire_length 800 -slew_margin 40 -cap_margin 40
  detailed_placement
  set added [expr { [llength [[ord::get_db_block] getInsts]] - $before }]
  puts "place: design repair round $round added $added cells"
  if { $added == 0 } {
    break
  }
}
set_case_analysis 0 $scan_ports

# setup repair
# Legalizing the placed top moved cells by up to 540 um and left the link
# registers at the partitions' edges 0.4 to 0.8 ns short, behind long
# unbuffered wires from the north strip. Setup is repaired once the placement
# is legal, so that the tree is built on a placement near timing. Hold waits
# for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
