source $::env(FLOW_COMMON)/procs.tcl
# clock mux stages
# Repair would size and clone the nand stages as data paths. Supplies are
# connected first, because global_connect skips cells that are dont_touch.
source $::env(FLOW_BLOCK)/setup.tcl
global_connect
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp $block::clock_stage [$inst getName]] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# sinks far from their leaf buffers, before the latches join the leaves and
# before the repair of long clock wires
source $::env(FLOW_BLOCK)/clock_leaves.tcl
clock_leaves::mend
estimate_parasitics -placement

# scan lockup latches
# A lockup latch takes its clock from the leaf net of the flip-flop that
# launches into it and stands beside that flip-flop, so that it is a sink of
# the tree like any register. Stitched at placement, the latches hung on the
# root nets, up to 3 ns ahead of the registers.
set block [ord::get_db_block]
set moved 0
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_* [$latch getName]] || [[$latch getMaster] getName] ne "sg13g2_dllrq_1" } {
    continue
  }
  set driver [[output_iterm [[input_iterm $latch D] getNet]] getInst]
  while { [regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
    set driver [[output_iterm [[input_iterm $driver A] getNet]] getInst]
  }
  set clock [$driver findITerm CLK]
  if { $clock eq "NULL" } {
    error "lockup latch [$latch getName] is launched by [$driver getName], which has no CLK pin"
  }
  set gate [input_iterm $latch GATE_N]
  $gate disconnect
  $gate connect [$clock getNet]
  lassign [$driver getLocation] x y
  $latch setLocation $x $y
  incr moved
}
puts "clock: $moved lockup latches on their launching flip-flops' leaf nets"
detailed_placement
estimate_parasitics -placement

# trunk nets stretched by legalization
set stages {}
foreach root {u_test_mux_core_root u_test_mux_sys_root} {
  lappend stages {*}[clock_trunk::split_long $root 480.0]
}
if { $stages ne {} } {
  global_connect
  foreach inst $stages {
    $inst setDoNotTouch 1
  }
  detailed_placement
  estimate_parasitics -placement
}

# The root nets cross the die from the clock muxes on the west edge, and the
# tree builder's repair left 1.5 mm between repeaters, over which the east
# side's groups came 2.5 ns after the west side's. At 1 mm the repeaters'
# far ends still rose in 240 to 350 ps at the typical corner, so they stand
# about a trunk stage apart.
# The trunk's and pin drivers' inverter pairs and their nets stay fixed
# through this repair, since a buffer of the tool's choice on a trunk net
# breaks the pairs' matched rise and fall. Trunk stages stand up to 450 um
# apart and legalization adds up to about 20 um, so the limit is 500 um, and a
# trunk net stretched past 480 um has been split above. A pair's net beyond
# the limit stops the stage (RSZ-3006), because the tool cannot buffer a
# fixed net. The net behind a clock gate's pair gets repeaters.
set pair_nets {}
foreach inst [$block getInsts] {
  if { [regexp $block::clock_pair [$inst getName]] && [string match u_test_mux_* [$inst getName]]
       && [string match sg13g2_inv* [[$inst getMaster] getName]] } {
    set net [[output_iterm_of $inst] getNet]
    $net setDoNotTouch 1
    lappend pair_nets $net
  }
}
repair_clock_nets -max_wire_length 500
estimate_parasitics -placement
clock_leaves::report_repaired

# pairs released for the matching
foreach net $pair_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if { [regexp $block::clock_pair [$inst getName]] && [string match sg13g2_inv* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 0
  }
}
source $::env(FLOW_BLOCK)/clock_regions.tcl
set clock_regions::split $::clock_region_split
clock_regions::balance
source $::env(FLOW_BLOCK)/clock_pins.tcl

# clock network
# Timing repair cloned a group buffer in an earlier build and hung 23 sinks
# on the clone, far from its tree. Every buffer, inverter and gate of the
# trees is kept from repair. Supplies are connected first.
global_connect
set nets {}
foreach inst [$block getInsts] {
  if { [regexp $block::clock_mux_output [$inst getName]] } {
    lappend nets [[output_iterm_of $inst] getNet]
  }
}
foreach net [$block getNets] {
  if { [regexp {^u_test_mux_[a-z]+_root$} [$net getName]] } {
    lappend nets $net
  }
}
set kept 0
set seen {}
while { $nets ne {} } {
  set nets [lassign $nets net]
  if { [$net getName] in $seen } {
    continue
  }
  lappend seen [$net getName]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} $master] } {
      set out [output_iterm_of $inst]
      if { $out eq "" || [$out getNet] eq "NULL" } {
        continue
      }
      if { [string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      if { ![$inst isDoNotTouch] } {
        $inst setDoNotTouch 1
        incr kept
      }
      lappend nets [$out getNet]
    }
  }
}
puts "clock: $kept clock tree cells kept from repair"

# the flow's constraints start clk_core_reduced at the core root with this latency
set core_root [lindex [get_pins -hierarchical u_test_mux_core?u_nand_out/Y] 0]
set ::core_root_latency [format %.3f [pin_arrival $core_root fast]]
puts "clock: clk_sys reaches the core root $::core_root_latency ns after its port at the fast corner"

# The tree is built without timing repair, and the constraints are read again
# with the tree in place. They add the generated clocks on the clock mux,
# which the tree builder cannot take, and the port budgets then count from
# the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# high phase given back where the matching pairs shortened it, measured as
# the duty check measures it, on clk_core from its root
clock_regions::trim_duty clk_core

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
