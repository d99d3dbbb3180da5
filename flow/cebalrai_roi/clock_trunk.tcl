# clock trunks
# A root's group buffers are reached through a buffered trunk that the flow
# lays out from the floorplan: down the west strip to the horizontal channel,
# east to the centre of the partition array, and as an H up and down the
# central channel to the partitions' clock pins. The strips and channels hang
# on it by branches, the north strip from the west strip. No net of the trunk is longer than the stage length, and
# every net runs inside a strip or a channel, so its routed delay stays near
# the estimate.
# Each stage is a sg13g2_inv_8 beside a sg13g2_inv_16 that drives the wire.
# The two invert with about the same load for their size, so their errors
# cancel to a few ps, where a sg13g2_buf_16 lengthens the high phase by 4 to
# 7 ps at slow and 2 ps at fast on every stage.
namespace eval clock_trunk {
  variable stage_length 450.0
  variable stub_length 100.0
  variable first_master sg13g2_inv_8
  variable master sg13g2_inv_16
  variable nodes {}
  variable count 0
}

proc clock_trunk::length { points } {
  set total 0.0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    set total [expr { $total + abs($x1 - $x0) + abs($y1 - $y0) }]
  }
  return $total
}

proc clock_trunk::centre { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]]
}

# returns the stage's output inverter; its input is that of the first one
proc clock_trunk::add_buffer { prefix x y } {
  variable first_master
  variable master
  variable count
  set name ${prefix}_trunk_$count
  incr count
  set first [new_inst $first_master ${name}_first $x $y]
  set inst [new_inst $master $name $x $y]
  set inner [new_net ${name}_inner]
  [output_iterm_of $first] connect $inner
  [input_iterm $inst A] connect $inner
  set net [new_net ${name}_net]
  [output_iterm_of $inst] connect $net
  return $inst
}

proc clock_trunk::stage_input { inst } {
  if { [string match *_trunk_* [$inst getName]] } {
    set inst [[output_iterm [[input_iterm $inst A] getNet]] getInst]
  }
  return [input_iterm $inst A]
}

# buffers along a path of points, each at most a stage length after the last;
# returns the last buffer, whose output drives the path's end
proc clock_trunk::lay { prefix driver points } {
  variable stage_length
  set length 0.0
  set legs {}
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x0 y0
    lassign [lindex $points $index] x1 y1
    set leg [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    lappend legs [list $x0 $y0 $x1 $y1 $leg]
    set length [expr { $length + $leg }]
  }
  set stages [expr { int(ceil($length / $stage_length)) - 1 }]
  if { $stages < 1 } {
    return $driver
  }
  set spacing [expr { $length / ($stages + 1) }]
  for { set stage 1 } { $stage <= $stages } { incr stage } {
    set along [expr { $stage * $spacing }]
    foreach leg $legs {
      lassign $leg x0 y0 x1 y1 size
      if { $along <= $size } {
        set fraction [expr { $size > 0 ? $along / $size : 0 }]
        set x [expr { $x0 + ($x1 - $x0) * $fraction }]
        set y [expr { $y0 + ($y1 - $y0) * $fraction }]
        break
      }
      set along [expr { $along - $size }]
    }
    set buffer [add_buffer $prefix $x $y]
    [stage_input $buffer] connect [[output_iterm_of $driver] getNet]
    set driver $buffer
  }
  return $driver
}

# a node of the spine: a buffer at a point, driven over a path from its parent
proc clock_trunk::node { prefix name parent points } {
  variable nodes
  set driver [dict get $nodes $parent inst]
  set driver [lay $prefix $driver [concat [list [dict get $nodes $parent point]] $points]]
  lassign [lindex $points end] x y
  set inst [add_buffer $prefix $x $y]
  [stage_input $inst] connect [[output_iterm_of $driver] getNet]
  dict set nodes $name [list inst $inst point [list $x $y]]
}

# Builds the trunk of one root. The offset sets clk_core and clk_sys side
# by side on the same route. The partitions' pins must face the central
# channel.
proc clock_trunk::build { root_name offset } {
  variable nodes
  variable stub_length
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  set root_buffer [[output_iterm $root] getInst]
  set groups {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend groups [$iterm getInst]
    }
  }
  if { [llength $groups] < 2 } {
    return
  }

  # spine
  set regions $clock_regions::regions
  lassign [centre [dict get $regions channel_cross]] centre_x centre_y
  set centre_x [expr { $centre_x + $offset }]
  set centre_y [expr { $centre_y + $offset }]
  lassign [centre [dict get $regions west_1]] west_x
  lassign [centre [dict get $regions east_1]] east_x
  # along the north strip above the readout SRAMs, which stand on its south side
  set north_y [expr { [lindex [core_box] 3] - 50.0 }]
  set west_x [expr { $west_x + $offset }]
  set east_x [expr { $east_x + $offset }]
  set north_y [expr { $north_y + $offset }]
  set taps {}
  foreach group $groups {
    set region [clock_regions::point_region {*}[um_location $group]]
    if { $region in {channel_north channel_south} && [string match *_u_sector* [$group getName]] } {
      dict lappend taps $region [lindex [um_location $group] 1]
    }
  }
  # the root buffer drives one stage beside it
  lassign [um_location $root_buffer] root_x root_y
  set first [add_buffer $root_name $root_x $root_y]
  [stage_input $first] connect $root
  set nodes [dict create root [list inst $first point [list $root_x $root_y]]]
  node $root_name west root [list [list $west_x $root_y] [list $west_x $centre_y]]
  node $root_name centre west [list [list $centre_x $centre_y]]
  set north_tap [expr { [dict exists $taps channel_north] ? [tcl::mathop::+ {*}[dict get $taps channel_north]] / [llength [dict get $taps channel_north]] : $centre_y + 600 }]
  set south_tap [expr { [dict exists $taps channel_south] ? [tcl::mathop::+ {*}[dict get $taps channel_south]] / [llength [dict get $taps channel_south]] : $centre_y - 600 }]
  node $root_name north_tap centre [list [list $centre_x $north_tap]]
  node $root_name south_tap centre [list [list $centre_x $south_tap]]
  # The north strip is reached up the west strip, because the mouth of the
  # central channel is full with the layer-B hit streams.
  node $root_name north west [list [list $west_x $north_y]]
  node $root_name east centre [list [list $east_x $centre_y]]

  # branches
  foreach group $groups {
    lassign [um_location $group] x y
    set region [clock_regions::point_region $x $y]
    switch -glob $region {
      north_* { set parent north; set path [list [list $x $north_y] [list $x $y]] }
      west_* { set parent west; set path [list [list $west_x $y] [list $x $y]] }
      east_* { set parent east; set path [list [list $east_x $y] [list $x $y]] }
      channel_west { set parent west; set path [list [list $x $centre_y] [list $x $y]] }
      channel_east { set parent centre; set path [list [list $x $centre_y] [list $x $y]] }
      channel_north {
        set parent [expr { [string match *_u_sector* [$group getName]] ? "north_tap" : "centre" }]
        set path [list [list $centre_x $y] [list $x $y]]
      }
      channel_south {
        set parent [expr { [string match *_u_sector* [$group getName]] ? "south_tap" : "centre" }]
        set path [list [list $centre_x $y] [list $x $y]]
      }
      default { set parent centre; set path [list [list $x $y]] }
    }
    set iterm [input_iterm $group A]
    $iterm disconnect
    set points [concat [list [dict get $nodes $parent point]] $path]
    set driver [dict get $nodes $parent inst]

    # A group's branch starts on a stage of its own beside the node. The
    # north node drove seven branches side by side along the strip, 2.6 mm
    # of wire in all, and its far ends rose in 300 ps at the typical corner.
    # The spine between nodes keeps its heavy node stages, which shorten
    # the high phase on the way to the partitions.
    if { [length $points] > $stub_length } {
      set stub [add_buffer $root_name {*}[lindex $points 0]]
      [stage_input $stub] connect [[output_iterm_of $driver] getNet]
      set driver $stub
    }
    set driver [lay $root_name $driver $points]
    $iterm connect [[output_iterm_of $driver] getNet]
    puts [format "clock: %s reaches %s in %s from the %s node" $root_name [$group getName] $region $parent]
  }

  # trunk buffers without loads
  set removed 1
  while { $removed } {
    set removed 0
    foreach inst [$block getInsts] {
      if { ![string match ${root_name}_trunk_* [$inst getName]] } {
        continue
      }
      set net [[output_iterm_of $inst] getNet]
      if { [llength [$net getITerms]] == 1 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
      }
    }
  }
  puts "clock: $root_name trunk of [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] ${root_name}_trunk_*]] inverters"
}

# A trunk net that legalization has stretched past the limit takes one more
# stage halfway to its farthest load, and the loads nearer that stage move to
# it. The tree builder's buffers pushed a group buffer of the north channel
# 66 um along it, 500 um from its node, which stops the repair of clock nets
# (RSZ-3006). Both inverters of each new stage are returned.
proc clock_trunk::split_long { root_name limit } {
  set block [ord::get_db_block]
  set stages {}
  foreach net [$block getNets] {
    if { ![string match ${root_name}_trunk_*_net [$net getName]] } {
      continue
    }
    lassign [um_location [[output_iterm $net] getInst]] x0 y0
    set far 0.0
    set loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      lassign [um_location [$iterm getInst]] x y
      set distance [expr { abs($x - $x0) + abs($y - $y0) }]
      lappend loads [list $iterm $x $y $distance]
      if { $distance > $far } {
        set far $distance
        set far_x $x
        set far_y $y
      }
    }
    if { $far <= $limit } {
      continue
    }
    set x [expr { ($x0 + $far_x) / 2 }]
    set y [expr { ($y0 + $far_y) / 2 }]
    set stage [add_buffer $root_name $x $y]
    set stage_net [[output_iterm_of $stage] getNet]
    foreach load $loads {
      lassign $load iterm lx ly distance
      if { abs($lx - $x) + abs($ly - $y) < $distance } {
        $iterm disconnect
        $iterm connect $stage_net
      }
    }
    [stage_input $stage] connect $net
    puts [format "clock: %s was %.0f um to its farthest load, split at %.1f %.1f" [$net getName] $far $x $y]
    lappend stages $stage [[output_iterm [[input_iterm $stage A] getNet]] getInst]
  }
  return $stages
}

proc clock_trunk::um_location { inst } {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}
