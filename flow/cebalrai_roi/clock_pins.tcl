# partition clock pins
# In reduced mode a partition times its clk_sys and clk_core pins as one
# clock, and it was closed with the two arriving together. Its crossing
# registers keep at least 0.5 ns of hold slack at the slow corner and
# 0.165 ns at the fast one. The trees match each pin to its own registers'
# insertion, which leaves the pins a little apart, so only a partition whose
# pins differ by half their slack or more gets buffers on the earlier pin,
# until the larger of the two differences, each against its own slack, is
# least. The clocks are still those of the ports here, so clk_sys reaches the
# clk_core pins through the clock mux with each corner's own delays.
set ::pin_slack {slow 0.5 fast 0.165}

proc pin_arrival { pin corner } {
  sta::find_timing 1
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { [lindex $tag 1] eq $corner && [lindex $tag 3] eq "clk_sys" && [lindex $tag 4] eq "^"
         && [string match "*(clock prop)*" $tag] } {
      set arrival [expr { [$path arrival] * 1e9 }]
      if { $latest eq {} || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  $paths finish
  if { $latest eq {} } {
    error "no clk_sys arrival at [get_full_name $pin] at the $corner corner"
  }
  return $latest
}

# differences clk_core minus clk_sys by corner, and their score
proc pin_differences { sector } {
  global pin_slack
  set result {}
  set score 0.0
  dict for {corner slack} $pin_slack {
    set difference [expr { [pin_arrival [get_pins $sector/clk_core] $corner] - [pin_arrival [get_pins $sector/clk_sys] $corner] }]
    dict set result $corner $difference
    set score [expr { max($score, abs($difference) / $slack) }]
  }
  dict set result score $score
  return $result
}

proc pin_driver { iterm } {
  return [[output_iterm [$iterm getNet]] getInst]
}

proc insert_delay { pin master name } {
  set iterm [[ord::get_db_block] findITerm $pin]
  lassign [[pin_driver $iterm] getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [get_pins $pin] \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  estimate_parasitics -placement
}

proc remove_delay { pin } {
  set iterm [[ord::get_db_block] findITerm $pin]
  set buffer [pin_driver $iterm]
  set source [[input_iterm $buffer A] getNet]
  set inserted [$iterm getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $inserted
  estimate_parasitics -placement
}

# Each step tries both pins and keeps the cell that leaves the lowest score,
# so the last steps take the smaller buffers.
set delay_cells {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
foreach sector {u_sector0 u_sector1 u_sector2 u_sector3} {
  set current [pin_differences $sector]
  set first $current
  set count 0
  while { $count < 16 && [dict get $first score] >= 0.5 } {
    set best {}
    foreach pin [list $sector/clk_core $sector/clk_sys] {
      set name [string map {/ _} $pin]_delay_$count
      foreach master $delay_cells {
        insert_delay $pin $master $name
        set next [pin_differences $sector]
        remove_delay $pin
        if { [dict get $next score] < [dict get $current score]
             && ($best eq {} || [dict get $next score] < [dict get [lindex $best 2] score]) } {
          set best [list $pin $master $next]
        }
      }
    }
    if { $best eq {} } {
      break
    }
    lassign $best pin master
    insert_delay $pin $master [string map {/ _} $pin]_delay_$count
    set current [pin_differences $sector]
    incr count
  }
  puts [format "clock: %s clk_core minus clk_sys slow %.3f fast %.3f ns, then %.3f and %.3f ns after %d cells" \
    $sector [dict get $first slow] [dict get $first fast] [dict get $current slow] [dict get $current fast] $count]
}
global_connect
