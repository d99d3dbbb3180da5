# timing ECO on the routed top
# Repair runs on extracted wires with the flow's constraints and both corners,
# after the shift-mode sessions. Only the nets that an edit touched are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl
load_design [file tail $::env(ECO_IN)] 5_route.sdc
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

set before [net_signatures]
remove_fillers
mark_placed_cells
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
legalize_new_cells

# wires of the nets whose pins changed or moved, and of those that the shift sessions touched
set touched {}
if { [file exists $::env(ECO_TOUCHED)] } {
  set file [open $::env(ECO_TOUCHED)]
  set touched [split [string trim [read $file]] "\n"]
  close $file
}
set after [net_signatures]
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if { ![dict exists $after $name] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]
       || $name in $touched } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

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
