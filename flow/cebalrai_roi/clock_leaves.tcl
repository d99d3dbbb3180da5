# far sinks of the trees
# The tree builder can leave a register on a leaf buffer that stands far from
# it: on the route 12 top, 47 of 5,500 clock sinks lay 200 to 460 um from
# the cells that drove them, and the repair of long clock wires put a buffer
# on one such leaf wire, behind which u_readout/ram_write_data[23] took its
# clock 0.19 ns after the registers beside it at the tree stage and 0.12 ns
# after any other top register at sign-off. A sink farther than the limit from its driver
# moves to the nearest leaf buffer of the same tree with room under the
# Liberty fanout limit, so long as that one is nearer. The leaves of a tree
# are matched by the tree builder, so the sink takes its clock with the
# registers around it. A repair buffer that is left without loads goes.
namespace eval clock_leaves {
  variable limit 150.0
  variable max_fanout 8
}

# buffers that the tree builder and its wire repair put on clock nets (the
# design repair's buffers on long data wires have the same names)
proc clock_leaves::tree_buffer { inst } {
  if { ![regexp {^(clkbuf_|wire[0-9]+$)} [$inst getName]]
       || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    return 0
  }
  set out [output_iterm_of $inst]
  return [expr { $out ne "" && [$out getNet] ne "NULL" && [[$out getNet] getSigType] eq "CLOCK" }]
}

proc clock_leaves::driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# a register, latch or clock gate clock pin, not a cell of the tree or a macro
proc clock_leaves::sink { iterm } {
  if { ![$iterm isInputSignal] } {
    return 0
  }
  set master [[$iterm getInst] getMaster]
  if { [$master isBlock] || [regexp {^sg13g2_(buf|inv|dlygate|antenna)} [$master getName]] } {
    return 0
  }
  return 1
}

proc clock_leaves::loads { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# the net above a tree buffer's chain that the tree was built from
proc clock_leaves::root_net { inst } {
  while { 1 } {
    set net [[input_iterm $inst A] getNet]
    set up [driver $net]
    if { $up eq "" || ![tree_buffer $up] } {
      return [$net getName]
    }
    set inst $up
  }
}

proc clock_leaves::distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / 1000.0 }]
}

# the nearest leaf of the trees of the roots that has room, if nearer than gap
proc clock_leaves::nearest { leaves roots from reg gap } {
  variable max_fanout
  set best ""
  foreach root $roots {
    foreach leaf [dict get $leaves $root] {
      if { $leaf eq $from || [loads [[output_iterm_of $leaf] getNet]] >= $max_fanout } {
        continue
      }
      set leaf_gap [distance $leaf $reg]
      if { $leaf_gap < $gap } {
        set best $leaf
        set gap $leaf_gap
      }
    }
  }
  return [list $best $gap]
}

proc clock_leaves::mend { } {
  variable limit
  variable max_fanout
  set block [ord::get_db_block]
  # the leaf buffers of each tree, and the sinks beyond the limit
  set leaves [dict create]
  set far {}
  foreach inst [$block getInsts] {
    if { ![tree_buffer $inst] } {
      continue
    }
    set net [[output_iterm_of $inst] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [sink $iterm] } {
        set leaf 1
        set gap [distance $inst [$iterm getInst]]
        if { $gap > $limit } {
          lappend far [list $gap $iterm $inst]
        }
      }
    }
    if { $leaf } {
      dict lappend leaves [root_net $inst] $inst
    }
  }
  set moved 0
  set kept 0
  set emptied {}
  foreach entry [lsort -real -decreasing -index 0 $far] {
    lassign $entry gap iterm from
    set reg [$iterm getInst]
    set root [root_net $from]
    set best [nearest $leaves [list $root] $from $reg $gap]
    # The ungated region trees of one clock are matched to one target once
    # they stand (clock_regions::balance), so a sink that its own small tree
    # leaves far may take a leaf of the next region's tree.
    if { ([lindex $best 0] eq "" || [lindex $best 1] > $limit)
         && [regexp {^(u_test_mux_[a-z]+_root)_(north|west|east|channel)_[a-z0-9]+$} $root -> family] } {
      set roots [lsearch -all -inline -regexp [dict keys $leaves] "^${family}_(north|west|east|channel)_\[a-z0-9\]+\$"]
      set best [nearest $leaves $roots $from $reg $gap]
    }
    lassign $best best best_gap
    set name "[$reg getName]/[[$iterm getMTerm] getName]"
    if { $best eq "" || $best_gap > $limit } {
      puts [format "clock: %s stays %.1f um from %s, no leaf within %.0f um has room" \
        $name $gap [$from getName] $limit]
      incr kept
      continue
    }
    $iterm disconnect
    $iterm connect [[output_iterm_of $best] getNet]
    puts [format "clock: %s moved from %s (%.1f um) to %s (%.1f um)" \
      $name [$from getName] $gap [$best getName] $best_gap]
    incr moved
    if { [loads [[output_iterm_of $from] getNet]] == 0 } {
      lappend emptied $from
    }
  }
  # repair buffers left without loads, and those above them that this empties
  while { $emptied ne {} } {
    set emptied [lassign $emptied inst]
    if { ![string match wire* [$inst getName]] } {
      continue
    }
    set out [[output_iterm_of $inst] getNet]
    set in [[input_iterm $inst A] getNet]
    puts "clock: [$inst getName] removed, its leaf wire has no load left"
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    set up [driver $in]
    if { [loads $in] == 0 && $up ne "" && [tree_buffer $up] } {
      lappend emptied $up
    }
  }
  puts "clock: $moved sinks moved to nearer leaves, $kept beyond $limit um left where they were"
  return $kept
}

# sinks that the wire repair left behind one of its buffers, for the log
proc clock_leaves::report_repaired { } {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match wire* [$inst getName]] || ![tree_buffer $inst] } {
      continue
    }
    foreach iterm [[[output_iterm_of $inst] getNet] getITerms] {
      if { [sink $iterm] } {
        puts [format "clock: %s/%s takes its clock through repair buffer %s, %.1f um away" \
          [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] [distance $inst [$iterm getInst]]]
        incr count
      }
    }
  }
  puts "clock: $count sinks behind repair buffers of long clock wires"
}
