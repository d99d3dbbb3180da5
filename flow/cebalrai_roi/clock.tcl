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

# The root nets cross the die from the clock muxes on the west edge, and the
# tree builder's repair left 1.5 mm between repeaters, over which the east
# side's groups came 2.5 ns after the west side's.
repair_clock_nets -max_wire_length 1000
estimate_parasitics -placement
source $::env(FLOW_BLOCK)/clock_regions.tcl
set clock_regions::split $::clock_region_split
clock_regions::balance
source $::env(FLOW_BLOCK)/clock_pins.tcl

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

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
