# The top ECO's repair, on the route stage's routes
# Its parasitics were extracted from the route stage's database in a session
# of their own, and the clock matching and the scan shift's edits are replayed
# ahead of it (eco.tcl). The fourth routed top's sign-off (run record
# cebalrai_roi route 4) gave the reasons for what it does: setup -0.066 ns in
# the merge where a repair reading nominal capacitance saw +0.368 ns; 16 pins
# over their slew limit and 4 drivers over their capacitance limit, on nets
# that detailed routing took round the partitions (up to 5.5 mm of wire for
# 0.74 mm between the pins) and on one tie cell that fed four partitions;
# 169 ps of clock slew at the typical corner on one leaf; and the clk_scan
# port, which met six gates with no buffer between. Every edit is made here
# and routed by eco.tcl after it. What the new routes move is read by the
# closing pass on their extraction.
source $::env(FLOW_BLOCK)/eco_grt.tcl

# Sign-off reads one extraction at every corner and scales its capacitance
# through the SPEF header (C_UNIT 1.12 PF at the slow corner, 0.88 PF at the
# fast one), and so do the timing and the electrical checks here.
proc eco_read_scaled_spef { corner factor } {
  set in [open $::env(ECO_SPEF)]
  set text [read $in]
  close $in
  if { ![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text] } {
    error "$::env(ECO_SPEF) has no line *C_UNIT 1 PF"
  }
  set name [file rootname $::env(ECO_OUT)]_$corner.spef
  set out [open $name w]
  puts -nonewline $out $text
  close $out
  read_spef -corner $corner $name
  puts "eco: $corner corner reads $name"
}
eco_read_scaled_spef slow 1.12
eco_read_scaled_spef fast 0.88
report_worst_slack -max
report_worst_slack -min

# --- electrical repair ---------------------------------------------------

# The cells' slew limit is 2.507 ns; 10% is kept in hand for the wires that
# routing changes. Pins with a limit of their own (the SRAMs') keep it.
set_max_transition 2.25 [current_design]

# Pins over a limit at any corner, from the timer's report, which is read
# whole: a line that is not understood stops the ECO.
proc eco_violators { kind } {
  sta::redirect_string_begin
  report_check_types -max_$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin] } {
      lappend pins $pin
    } elseif { ![regexp {^\s*$|^max (slew|capacitance)$|^Pin\s+Limit|^-+$} $line] } {
      error "eco: unread line in the $kind report: $line"
    }
  }
  return [lsort -unique $pins]
}

proc eco_iterm { pin_name } {
  return [sta::sta_to_db_pin [get_pins $pin_name]]
}

proc eco_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A routed net as a set of 2 um squares that its wires and its pins cover,
# all layers together: the wires of one net touch only where they connect.
# The router may reach one pin at two access points and leave the pin's own
# shape to join them; on the route 9 top, net16869's driver so joined its two
# halves, which met only corner to corner in the squares of the wires alone.
set ::eco_grid 2000
proc eco_route_cells { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    error "eco: [$net getName] has no wire"
  }
  set g $::eco_grid
  set cells [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set last ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      set cx [expr { $x / $g }]
      set cy [expr { $y / $g }]
      if { $last eq "" } {
        dict set cells "$cx $cy" 1
      } else {
        lassign $last lx ly
        for { set i [expr { min($lx, $cx) }] } { $i <= max($lx, $cx) } { incr i } {
          for { set j [expr { min($ly, $cy) }] } { $j <= max($ly, $cy) } { incr j } {
            dict set cells "$i $j" 1
          }
        }
      }
      set last [list $cx $cy]
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    for { set i [expr { [$box xMin] / $g }] } { $i <= [$box xMax] / $g } { incr i } {
      for { set j [expr { [$box yMin] / $g }] } { $j <= [$box yMax] / $g } { incr j } {
        dict set cells "$i $j" 1
      }
    }
  }
  return $cells
}

proc eco_nearest_cell { cells point } {
  set g $::eco_grid
  set best ""
  set best_distance ""
  foreach cell [dict keys $cells] {
    set d [eco_distance [list [expr { [lindex $cell 0] * $g }] [expr { [lindex $cell 1] * $g }]] $point]
    if { $best eq "" || $d < $best_distance } {
      set best $cell
      set best_distance $d
    }
  }
  if { $best_distance > 20000 } {
    error "eco: no wire within 20 um of [expr { [lindex $point 0] / 1000.0 }] [expr { [lindex $point 1] / 1000.0 }]"
  }
  return $best
}

# the squares of the routed way from one pin to another, in order
proc eco_route_path { net from_iterm to_iterm } {
  set cells [eco_route_cells $net]
  set start [eco_nearest_cell $cells [eco_centre $from_iterm]]
  set goal [eco_nearest_cell $cells [eco_centre $to_iterm]]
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
      if { [dict exists $cells $next] && ![dict exists $parent $next] } {
        dict set parent $next $cell
        lappend queue $next
      }
    }
  }
  if { ![dict exists $parent $goal] } {
    error "eco: the wires of [$net getName] do not join [eco_iterm_name $from_iterm] to [eco_iterm_name $to_iterm]"
  }
  set path {}
  for { set cell $goal } { $cell ne "" } { set cell [dict get $parent $cell] } {
    lappend path $cell
  }
  return [lreverse $path]
}

# Repeaters stand on the placement rows, off the partitions and SRAMs.
set ::eco_blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::eco_blocks [list [expr { [$box xMin] - 3000 }] [expr { [$box yMin] - 3000 }] \
      [expr { [$box xMax] + 3000 }] [expr { [$box yMax] + 3000 }]]
  }
}
proc eco_free_point { point } {
  lassign $point x y
  foreach box $::eco_blocks {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# Repeaters on the routed way from the driver to the farthest of the given
# loads, one every 1.2 mm and at least one; the loads near that one go with
# it. The places are planned on the wires that the route stage laid, before
# timing repair, whose pin swaps take those wires away.
set ::eco_repeater_length 1200000
proc eco_plan_repeat { net loads } {
  set driver [output_iterm $net]
  set far ""
  set far_path {}
  foreach load $loads {
    set path [eco_route_path $net $driver $load]
    if { [llength $path] > [llength $far_path] } {
      set far $load
      set far_path $path
    }
  }
  set length [expr { [llength $far_path] * $::eco_grid }]
  set count [expr { max(1, int(ceil(double($length) / $::eco_repeater_length)) - 1) }]
  set group {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver && [eco_distance [eco_centre $iterm] [eco_centre $far]] <= 150000 } {
      lappend group [[$iterm getInst] getName]
    }
  }
  set points {}
  for { set k $count } { $k >= 1 } { incr k -1 } {
    set index [expr { [llength $far_path] * $k / ($count + 1) }]
    # the nearest square off the blocks, along the way
    set found ""
    for { set step 0 } { $step < [llength $far_path] && $found eq "" } { incr step } {
      foreach i [list [expr { $index + $step }] [expr { $index - $step }]] {
        if { $i >= 0 && $i < [llength $far_path] } {
          lassign [lindex $far_path $i] cx cy
          set point [list [expr { $cx * $::eco_grid }] [expr { $cy * $::eco_grid }]]
          if { [eco_free_point $point] } {
            set found $point
            break
          }
        }
      }
    }
    if { $found eq "" } {
      error "eco: no free place along [$net getName]"
    }
    lappend points $found
  }
  puts [format "eco: %s, %.0f um routed from %s to %s, %d repeaters" [$net getName] [um $length] \
    [eco_iterm_name $driver] [eco_iterm_name $far] $count]
  return [list [$net getName] $group $points]
}

# From the far end back to the driver, each repeater driving the one before.
# insert_buffer adds a number to the name that it is given, so each new
# repeater is found as the driver of the pins that it took.
set ::eco_repeaters 0
proc eco_apply_repeat { net_name insts points } {
  set net [[ord::get_db_block] findNet $net_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] && [[$iterm getInst] getName] in $insts } {
      lappend pins [get_pins [eco_iterm_name $iterm]]
    }
  }
  if { [llength $pins] != [llength $insts] } {
    error "eco: $net_name holds [llength $pins] of the [llength $insts] loads planned for repeaters"
  }
  foreach point $points {
    set name eco_repeater_$::eco_repeaters
    incr ::eco_repeaters
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins \
      -location [list [um [lindex $point 0]] [um [lindex $point 1]]] -buffer_name $name -net_name ${name}_net
    set buffer [[output_iterm [[sta::sta_to_db_pin [lindex $pins 0]] getNet]] getInst]
    if { ![string match *${name}* [$buffer getName]] } {
      error "eco: no repeater $name in front of [get_full_name [lindex $pins 0]]"
    }
    set pins [list [get_pins [$buffer getName]/A]]
  }
}

# A tie cell gives each far load a tie of its own beside it.
set ::eco_ties 0
proc eco_split_tie { net } {
  set driver [output_iterm $net]
  set tie [$driver getInst]
  set master [[$tie getMaster] getName]
  set here [eco_centre $driver]
  set groups {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver || [eco_distance [eco_centre $iterm] $here] <= 50000 } {
      continue
    }
    set point [eco_centre $iterm]
    set placed 0
    for { set i 0 } { $i < [llength $groups] } { incr i } {
      if { [eco_distance [lindex $groups $i 0] $point] <= 30000 } {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $iterm]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend groups [list $point [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group point iterms
    # beside a block pin, off the block
    lassign $point x y
    foreach box $::eco_blocks {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        set x [expr { abs($x - $x0) < abs($x1 - $x) ? $x0 : $x1 }]
      }
    }
    set name eco_tie_$::eco_ties
    incr ::eco_ties
    set inst [new_inst $master $name [um $x] [um $y]]
    set out [new_net ${name}_net]
    [output_iterm_of $inst] connect $out
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    puts "eco: $name ($master) for [llength $iterms] pins of [$net getName] at [um $x] [um $y]"
  }
  # the old wires reach pins that are no longer on the net
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  if { [llength [$net getITerms]] == 1 } {
    puts "eco: [$tie getName] drives nothing now and is removed"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# the next larger cell of the same kind, if the kit has one
proc eco_larger { master_name } {
  if { ![regexp {^(.*_)([0-9]+)$} $master_name -> base size] } {
    return ""
  }
  foreach next [list [expr { $size * 2 }] [expr { $size + 1 }]] {
    if { [[ord::get_db] findMaster $base$next] ne "NULL" } {
      return $base$next
    }
  }
  return ""
}

set slew [eco_violators slew]
set capacitance [eco_violators capacitance]
puts "eco: [llength $slew] pins over their slew limit, [llength $capacitance] over their capacitance limit"

# Drivers over their capacitance limit take the next size where it has the
# room; otherwise their nets are repeated like the slow ones.
set upsize {}
set repeat [dict create]
foreach pin $capacitance {
  set iterm [eco_iterm $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if { [eco_larger $master] ne "" && [string match sg13g2_buf_* $master] } {
    lappend upsize [$inst getName]
  } else {
    dict lappend repeat [[$iterm getNet] getName] {}
  }
}
foreach pin $slew {
  set iterm [eco_iterm $pin]
  set net [$iterm getNet]
  if { [$iterm isOutputSignal] } {
    dict lappend repeat [$net getName] {}
  } else {
    dict lappend repeat [$net getName] $iterm
  }
}
set block [ord::get_db_block]
set ties {}
set plans {}
dict for {net_name loads} $repeat {
  set net [$block findNet $net_name]
  set driver [output_iterm $net]
  if { $driver eq "" } {
    error "eco: $net_name has no driving cell"
  }
  set loads [lsearch -all -inline -not $loads {}]
  if { $loads eq {} } {
    foreach iterm [$net getITerms] {
      if { $iterm ne $driver } {
        lappend loads $iterm
      }
    }
  }
  if { [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] } {
    lappend ties $net_name
  } else {
    lappend plans [eco_plan_repeat $net $loads]
  }
}

# Clock pins: sign-off holds them to 150 ps at the typical corner, which is
# about 0.77 times the slow corner's slew in this design, so a leaf whose
# registers see over 0.17 ns at slow gets the next size of driver. The
# partitions' clock pins are left: their drivers are the stages that match
# the partitions' insertion to the top's.
set drivers {}
foreach pin [all_registers -clock_pins] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] > 0.17 } {
    set driver [output_iterm [[sta::sta_to_db_pin $pin] getNet]]
    if { $driver ne "" } {
      lappend drivers [[$driver getInst] getName]
    }
  }
}
foreach name [lsort -unique $drivers] {
  set master [[[$block findInst $name] getMaster] getName]
  if { [eco_larger $master] eq "" || ![string match sg13g2_buf_* $master] } {
    puts "eco: clock driver $name ($master) has no larger buffer and is left"
  } else {
    lappend upsize $name
  }
}

# Setup next, while every net has its extracted parasitics; the new nets
# below have none. Repair sizes cells and swaps pins only: its buffering
# builds trees from global routes, which a routed database has for the
# changed nets alone (RSZ-0074 stopped the first trial of this pass).
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -verbose

# Useful skew where sizing falls short. The first trial of this pass left
# u_merge/dbl_ready[0] at -0.059 ns: it stands beside the partition pin that
# it drives, 3 mm from the merge logic that feeds it, and its Q paths have
# 6.8 ns to spare. A register whose D pin misses the target, whose launched
# paths have a nanosecond to spare and whose other inputs hold with margin
# takes its clock later through buffers beside its clock pin. Its scan input
# takes as many buffers of the same cell, so that the scan shift's hold on
# that pin, 0.083 ns at the fast corner, keeps its margin at every corner.
# A stage adds 0.22 ns at slow (three of them added 0.66 ns to
# dbl_ready[0] in the second trial), and the register's clock may come no
# later than the latest clock pin of the top's registers on the same clocks,
# so the stages stay inside the tree's spread (the second trial, without
# that bound, took clk_core skew to 0.608 ns against 0.6).
set skew_target 0.2
set skew_cell sg13g2_buf_2
set skew_stage 0.22
set skewed 0
# the latest clock arrival at the top's register clock pins, by the clocks that reach them
proc eco_clock_key { pin } {
  return [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
}
set latest [dict create]
foreach pin [all_registers -clock_pins] {
  if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
    continue
  }
  set key [eco_clock_key $pin]
  set arrival [get_property $pin arrival_max_rise]
  if { ![dict exists $latest $key] || $arrival > [dict get $latest $key] } {
    dict set latest $key $arrival
  }
}
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $skew_target] {
  lappend endpoints [get_full_name [$path pin]]
}
foreach pin_name $endpoints {
  set slack [get_property [get_pins $pin_name] slack_max]
  set iterm [eco_iterm $pin_name]
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [[$iterm getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    puts "eco: $pin_name at $slack ns is no scan register's D pin, left to sizing"
    continue
  }
  set clock_pin [get_pins $name/CLK]
  set latency [get_property $clock_pin arrival_max_rise]
  set ceiling [dict get $latest [eco_clock_key $clock_pin]]
  set need [expr { $skew_target - $slack }]
  set count [expr { int(ceil($need / $skew_stage)) }]
  set room [expr { int(floor(($ceiling - $latency) / $skew_stage)) }]
  set q_slack [get_property [get_pins $name/Q] slack_max]
  set holds [lmap pin {D RESET_B} { get_property [get_pins $name/$pin] slack_min }]
  if { $count > $room || $q_slack < $need + 1.0 || [tcl::mathfunc::min {*}$holds] < $count * $skew_stage + 0.1 } {
    puts [format "eco: %s at %.3f ns left: %d stages needed, room for %d (clock %.3f ns, latest %.3f ns), Q %.3f ns, hold at D and RESET_B %s ns" \
      $pin_name $slack $count $room $latency $ceiling $q_slack $holds]
    continue
  }
  lassign [$inst getLocation] x y
  foreach pin {CLK SCD} {
    for { set k 0 } { $k < $count } { incr k } {
      set buffer eco_skew_$skewed
      incr skewed
      insert_buffer -buffer_cell $skew_cell -load_pins [get_pins $name/$pin] \
        -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net
    }
  }
  # The clock stages are tree cells, kept from repair like the others, after
  # their supplies are connected, since global_connect skips kept cells.
  global_connect
  set driver [[output_iterm [[$inst findITerm CLK] getNet]] getInst]
  for { set k 0 } { $k < $count } { incr k } {
    $driver setDoNotTouch 1
    set driver [[output_iterm [[$driver findITerm A] getNet]] getInst]
  }
  puts [format "eco: %s at %.3f ns takes its clock and scan input %d stages later (clock %.3f ns, latest %.3f ns); Q has %.3f ns" \
    $pin_name $slack $count $latency $ceiling $q_slack]
}

# Clock tree cells are kept from repair; they are freed for the swap alone.
foreach name $upsize {
  set inst [$block findInst $name]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  swap_master $name [eco_larger [[$inst getMaster] getName]]
  $inst setDoNotTouch $kept
}
foreach net_name $ties {
  eco_split_tie [$block findNet $net_name]
}
foreach plan $plans {
  eco_apply_repeat {*}$plan
}

# A buffer at each input port that meets more than one cell, antenna diodes
# aside, placed beside the port. The clock muxes' gates are kept from repair
# and are freed for the insertion alone.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    expr { [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm }
  }]
  if { [llength $loads] < 2 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set name [$bterm getName]_port_buffer
  check_free_name $name
  set kept [lmap iterm $loads { expr { [[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue] } }]
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [lmap iterm $loads { get_pins [eco_iterm_name $iterm] }] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  puts "eco: $name for [llength $loads] pins of port [$bterm getName]"
}

puts "eco: $::eco_repeaters repeaters, $::eco_ties tie cells"
repair_timing -hold -hold_margin 0.05 -verbose
