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
#
# With the overflow allowed, a net that must go round a partition can be left
# straight across it. The partition's abstract blocks Metal1 to TopMetal1 over
# its whole area, and detailed routing cannot leave such a guide: on the route
# 10 top, net18479 (wire18479 west of u_sector0 to place12831 east of it) kept
# a 1,420 um Metal3 short through u_sector0 over 50 iterations of the ECO's
# first antenna round. Each such net is therefore routed again on its own, with
# 30 rounds in which the maze router can widen its search round the partition,
# and a net still across a partition stops the session.
proc ::eco_nets_over_partitions { } {
  set block [ord::get_db_block]
  # guides of a partition pin's net reach one tile inside the edge
  set margin [expr { 30 * [$block getDbUnitsPerMicron] }]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "roi_sector" } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] + $margin }] [expr { [$box yMin] + $margin }] \
                          [expr { [$box xMax] - $margin }] [expr { [$box yMax] - $margin }]]
    }
  }
  set nets {}
  foreach net [$block getNets] {
    set over 0
    foreach guide [$net getGuides] {
      set rect [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if { [$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1 } {
          set over 1
          break
        }
      }
      if { $over } {
        break
      }
    }
    if { $over } {
      lappend nets $net
    }
  }
  return $nets
}

proc ::eco_route_round_partitions { } {
  set nets [::eco_nets_over_partitions]
  if { [llength $nets] == 0 } {
    return
  }
  puts "eco: [llength $nets] nets routed across a partition, routed again: [lmap net $nets { $net getName }]"
  # A pin connected inside the incremental session marks its net for the
  # router. Disconnected and connected again inside the session, the pin of a
  # net without wires left the net unmarked and its guides in place.
  set iterms {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend iterms $iterm $net
  }
  ::eco_global_route_stock -start_incremental
  foreach {iterm net} $iterms {
    $iterm connect $net
  }
  ::eco_global_route_stock -end_incremental -congestion_iterations 30 -allow_congestion
  set nets [::eco_nets_over_partitions]
  if { [llength $nets] > 0 } {
    error "eco: nets still routed across a partition: [lmap net $nets { $net getName }]"
  }
}

if { [info commands ::eco_global_route_stock] eq "" } {
  rename ::global_route ::eco_global_route_stock
  proc ::global_route { args } {
    if { "-end_incremental" ni $args } {
      return [::eco_global_route_stock {*}$args]
    }
    ::eco_global_route_stock {*}$args -congestion_iterations 5 -allow_congestion
    ::eco_route_round_partitions
  }
  rename ::repair_antennas ::eco_repair_antennas_stock
  proc ::repair_antennas { args } {
    set violations [::eco_repair_antennas_stock {*}$args -allow_congestion]
    ::eco_route_round_partitions
    return $violations
  }
}
