source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

# The partition's abstract carries no antenna values, so a net that crosses
# its edge can break the antenna rule in the GDS although the router's check
# passes. A diode goes beside each partition input and beside each gate that
# a partition output drives.
set block [ord::get_db_block]
set ::diodes 0
proc add_diode { net x y } {
  set diode [new_inst sg13g2_antennanp antenna_sector_$::diodes $x $y]
  [input_iterm $diode A] connect $net
  incr ::diodes
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $block::sector } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      # just outside the partition, level with its pin
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
      set left [expr { abs($x - [$box xMin]) < abs($x - [$box xMax]) }]
      set x [expr { $left ? [$box xMin] - [dbu 12] : [$box xMax] + [dbu 12] }]
      add_diode $net [um $x] [um $y]
    } else {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK" } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net [um $x] [um $y]
        }
      }
    }
  }
}
puts "antennas: $::diodes diodes beside the partitions"

global_connect
detailed_placement

# the database keeps the adjustments of its floorplan, which may be older
source $::env(FASTROUTE_TCL)

# The layer-B hit streams of all four partitions turn from the north strip
# into the central channel, and its mouth overflowed by one track in 25 places
# of Metal2 to Metal4 once placement repair had buffered the long nets there.
# The router keeps more of Metal2 and Metal3 than the placer assumed.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.1

# The horizontal channel between the partition rows then overflowed by one
# track in 160 places along its length, all on the horizontal layers (Metal3
# 67, Metal5 77), once the router's window bus gained its tag bus, and in 14
# places of its east half with 0.05 on Metal3. Those layers keep nothing in
# reserve, and the router gets more rip-up rounds (config.mk).
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

source $::env(FLOW_BLOCK)/trunk_rule.tcl
