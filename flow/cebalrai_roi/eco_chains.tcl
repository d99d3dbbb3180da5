# Buffer chains of the failing paths, laid again along the channels
# Repair at placement and global route spaces its buffers along the straight
# line from driver to load, and legalization moves those that land on a
# partition to the nearest free rows, which can be on its far side. On the
# top built at 2bb1f04, sign-off read setup -0.533 ns at
# u_router/win_data[205], whose D chain ran from the west channel through the
# middle channel and the south-east corner before it reached the east
# channel, about 9 mm of wire for a 3.9 mm way. A chain of single-load
# buffers on a path under the margin whose way through its buffers is over
# 1.3 times, and 0.5 mm more than, the shortest way round the blocks is
# spread evenly along that way. The margin is wider than the repair's, since sign-off's 5% derates
# took 0.45 ns more from that path than this session's timing shows. Paths
# into the scan chains' lockup latches are left: their slack is the latch's
# borrowing, and a shorter way there would cost shift-mode hold, which this
# session does not repair. The diodes on its nets go with their old routes, and eco.tcl's rounds
# place new ones where the new routes need them.
set chain_grid 10000
set chain_margin 0.6

set block [ord::get_db_block]
set chain_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend chain_blocks [list [expr { [$box xMin] - 3000 }] [expr { [$box yMin] - 3000 }] \
      [expr { [$box xMax] + 3000 }] [expr { [$box yMax] + 3000 }]]
  }
}
set core [$block getCoreArea]
set chain_columns [expr { [$core xMax] / $chain_grid }]
set chain_rows [expr { [$core yMax] / $chain_grid }]
set chain_x0 [expr { [$core xMin] / $chain_grid + 1 }]
set chain_y0 [expr { [$core yMin] / $chain_grid + 1 }]

# free squares of the grid, off the blocks
set chain_free [dict create]
for { set i $chain_x0 } { $i < $chain_columns } { incr i } {
  for { set j $chain_y0 } { $j < $chain_rows } { incr j } {
    set x [expr { $i * $chain_grid + $chain_grid / 2 }]
    set y [expr { $j * $chain_grid + $chain_grid / 2 }]
    set free 1
    foreach box $chain_blocks {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set free 0
        break
      }
    }
    if { $free } {
      dict set chain_free "$i $j" 1
    }
  }
}

proc chain_cell { point } {
  lassign $point x y
  return [list [expr { $x / $::chain_grid }] [expr { $y / $::chain_grid }]]
}

proc chain_point { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc chain_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# the shortest way over free squares, from the square of one pin to that of another
proc chain_way { from to } {
  set start [chain_cell $from]
  set goal [chain_cell $to]
  set parent [dict create $start ""]
  set queue [list $start]
  set head 0
  while { $head < [llength $queue] } {
    set cell [lindex $queue $head]
    incr head
    if { $cell eq $goal } {
      break
    }
    lassign $cell x y
    foreach next [list "[expr { $x + 1 }] $y" "[expr { $x - 1 }] $y" "$x [expr { $y + 1 }]" "$x [expr { $y - 1 }]"] {
      if { ([dict exists $::chain_free $next] || $next eq $goal) && ![dict exists $parent $next] } {
        dict set parent $next $cell
        lappend queue $next
      }
    }
  }
  if { ![dict exists $parent $goal] } {
    return {}
  }
  set way {}
  for { set cell $goal } { $cell ne "" } { set cell [dict get $parent $cell] } {
    lappend way $cell
  }
  return [lreverse $way]
}

proc chain_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc chain_sinks { net } {
  return [lmap iterm [$net getITerms] {
    expr { [$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue] }
  }]
}

# chains on the worst path of each endpoint under the margin
set chains {}
set taken [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max $chain_margin] {
  set iterms {}
  foreach point [get_property $path_end points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if { $iterm ne "NULL" && $iterm ne "" } {
      lappend iterms $iterm
    }
  }
  set chain {}
  set from ""
  for { set k 0 } { $k < [llength $iterms] } { incr k } {
    set iterm [lindex $iterms $k]
    set inst [$iterm getInst]
    set is_buffer [expr { [$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] }]
    if { $is_buffer } {
      set output [output_iterm_of $inst]
      set sinks [chain_sinks [$output getNet]]
      set is_buffer [expr { [llength $sinks] == 1 && ![dict exists $taken [$inst getName]] }]
    }
    if { $is_buffer } {
      if { $chain eq {} } {
        set from [lindex $iterms [expr { $k - 1 }]]
        if { $k == 0 || [$from isInputSignal] } {
          continue
        }
      }
      lappend chain $inst
      dict set taken [$inst getName] 1
    } elseif { $chain ne {} && [$iterm isInputSignal] } {
      if { ![string match sg13g2_dll* [[$inst getMaster] getName]] } {
        lappend chains [list $from $chain $iterm [get_property $path_end slack]]
      }
      set chain {}
    }
  }
}

set moved 0
set removed 0
foreach entry $chains {
  lassign $entry from chain to slack
  set points [list [chain_point $from]]
  foreach inst $chain {
    lappend points [chain_point [$inst findITerm A]]
  }
  lappend points [chain_point $to]
  set through 0
  for { set k 1 } { $k < [llength $points] } { incr k } {
    incr through [chain_distance [lindex $points [expr { $k - 1 }]] [lindex $points $k]]
  }
  set way [chain_way [lindex $points 0] [lindex $points end]]
  if { $way eq {} } {
    error "eco: no way round the blocks from [chain_name $from] to [chain_name $to]"
  }
  set length [expr { ([llength $way] - 1) * $chain_grid }]
  set line [format "eco: chain of %d buffers from %s to %s (slack %.3f ns), %.0f um through them, %.0f um round the blocks" \
    [llength $chain] [chain_name $from] [chain_name $to] $slack [um $through] [um $length]]
  if { $through <= 1.3 * $length || $through - $length < 500000 } {
    puts "$line, left"
    continue
  }
  puts "$line, spread along that way"

  set keep [lindex $points end]
  foreach inst $chain {
    foreach iterm [concat [list [$inst findITerm A]] [list [output_iterm_of $inst]]] {
      foreach other [[$iterm getNet] getITerms] {
        set diode [$other getInst]
        if { [string match sg13g2_antenna* [[$diode getMaster] getName]] &&
             [chain_distance [chain_point $other] $keep] > 30000 } {
          odb::dbInst_destroy $diode
          incr removed
        }
      }
    }
  }
  set count [llength $chain]
  for { set k 0 } { $k < $count } { incr k } {
    set index [expr { int(round(double([llength $way] - 1) * ($k + 1) / ($count + 1))) }]
    lassign [lindex $way $index] i j
    set inst [lindex $chain $k]
    set master [$inst getMaster]
    $inst setLocation [expr { $i * $chain_grid + $chain_grid / 2 - [$master getWidth] / 2 }] \
      [expr { $j * $chain_grid + $chain_grid / 2 - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "eco: [llength $chains] buffer chains on paths under $chain_margin ns; $moved buffers moved, $removed diodes removed"
