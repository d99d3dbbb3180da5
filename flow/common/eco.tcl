# timing ECO on a routed level
# Timing comes from the parasitics that a session of its own extracted
# (eco_extract.tcl), read into every corner. Repair keeps 0.1 ns of setup and
# 15% of the capacitance and slew limits in hand, since that extraction is
# nominal while sign-off reads capacitance 12% higher at the slow corner.
# Routing is incremental: only the nets of new, resized or moved cells lose
# their wires, and the router keeps the rest.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl
load_design [file tail $::env(ECO_IN)] 5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min

remove_fillers
mark_placed_cells
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# edits that single-corner sessions decided, in their order
if { [info exists ::env(ECO_REPLAY)] } {
  foreach script $::env(ECO_REPLAY) {
    puts "eco: replaying $script"
    source $script
  }
}

# a level's own edits, or repair
if { [info exists ::env(ECO_EDITS)] } {
  source $::env(ECO_EDITS)
} else {
  repair_design -cap_margin 15 -slew_margin 15 -match_cell_footprint
  repair_timing -setup_margin 0.1 -hold_margin 0.05 -repair_tns 100 -match_cell_footprint -verbose
}
legalize_new_cells
destroy_changed_wires
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for { set round 0 } { $round < 3 && [repair_antennas] } { incr round } {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
if { ![design_is_routed] } {
  error "the ECO left nets unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
# written before any extraction, which would rewrite the wires
write_db $::env(ECO_OUT)
