# The top's incremental global route in its ECO sessions
# eco.tcl routes the changed nets with `global_route -end_incremental`, whose
# defaults are 50 rounds of congestion repair and an error for any overflow
# left. On the routed top, the incremental router counts the wires already in
# place as blockages (1.33 million track resources against the route stage's
# 2.28 million), and the trunk nets that the clock matching cuts carry a rule
# of double spacing. The first pass of route 9 was still in those rounds, on
# one thread, after 75 minutes (run record cebalrai_roi route 9). With 5
# rounds and the overflow allowed, the same session routed its 187 nets in
# 6 s and left 3 edges over capacity, for detailed routing to resolve
# (sign-off's routing check reads any violation that it leaves). eco.tcl also
# serves the partition, whose ECO stage reruns when that file changes, so the
# top's edit scripts source this file, which adds the two options to the
# command's incremental end. The overflow then stays in the router's map, and
# repair_antennas, which routes its diodes' nets through the same map, marks
# their guides congested unless it too allows the overflow; the detailed route
# after its first round then stopped with DRT-0352 (input route guides are
# congested). It gets -allow_congestion as well.
if { [info commands ::eco_global_route_stock] eq "" } {
  rename ::global_route ::eco_global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" in $args } {
      lappend args -congestion_iterations 5 -allow_congestion
    }
    ::eco_global_route_stock {*}$args
  }
  rename ::repair_antennas ::eco_repair_antennas_stock
  proc ::repair_antennas { args } {
    ::eco_repair_antennas_stock {*}$args -allow_congestion
  }
}
