# timing ECO on a routed level
# Repair runs on extracted wires with the flow's constraints and both corners.
# The extraction is nominal, while sign-off reads capacitance 12% higher at
# the slow corner, so repair keeps 0.1 ns of setup and 15% of the capacitance
# and slew limits in hand.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl
load_design [file tail $::env(ECO_IN)] 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

remove_fillers
mark_placed_cells

# a level's own edits, or repair
if { [info exists ::env(ECO_EDITS)] } {
  source $::env(ECO_EDITS)
} else {
  repair_design -cap_margin 15 -slew_margin 15 -match_cell_footprint
  repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
}
legalize_new_cells

# The detailed router cannot read back some of its own wires (DRT-1010, a
# non-orthogonal wire that is not there), so no net keeps its wires: every
# signal net is routed again from a fresh global route, with the cells where
# they were.
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets removed"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
write_db $::env(ECO_OUT)
