# partition clock pins
# In reduced mode a partition times its clk_sys and clk_core pins as one
# clock, and it was closed with the two arriving together. Its crossing
# registers keep at least 0.5 ns of hold slack at the slow corner and
# 0.165 ns at the fast one. The trees match each pin to its own registers'
# insertion, which leaves the pins a little apart. Where the pins differ by
# half their slack or more and clk_sys is the earlier one, every partition's
# clk_sys group takes another sg13g2_inv_2 pair of matching stages, until the
# largest difference, each against its own slack, is least. A clk_core pin
# never gets a cell: one sg13g2_buf_4 there cost its high phase 25 to 37 ps.
# Where clk_core is the earlier pin, the partition's own hold margin on the
# data side takes it. The clocks are still those of the ports here, so
# clk_sys reaches the clk_core pins through the clock mux with each corner's
# own delays.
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

set sectors {u_sector0 u_sector1 u_sector2 u_sector3}
proc worst_score { sectors } {
  set worst 0.0
  foreach sector $sectors {
    set worst [expr { max($worst, [dict get [pin_differences $sector] score]) }]
  }
  return $worst
}

# stages already ahead of a clk_sys pin driver, by the matching
proc pin_stages { buffer } {
  set count 0
  while { [[ord::get_db_block] findInst [regsub {_buffer$} [$buffer getName] _delay_$count]] ne "NULL" } {
    incr count
  }
  return $count
}

set first {}
foreach sector $sectors {
  dict set first $sector [pin_differences $sector]
}
set buffers [lmap sector $sectors { [ord::get_db_block] findInst u_test_mux_sys_root_${sector}_buffer }]
set score [worst_score $sectors]
set added 0
while { $added < 4 && $score >= 0.5 } {
  set early 0
  foreach sector $sectors {
    if { [dict get [pin_differences $sector] slow] > 0 } {
      incr early
    }
  }
  if { $early == 0 } {
    break
  }
  foreach buffer $buffers {
    set name [regsub {_buffer$} [$buffer getName] _delay_[pin_stages $buffer]]
    clock_regions::insert_region_delay $buffer $name 0
  }
  detailed_placement
  estimate_parasitics -placement
  set next [worst_score $sectors]
  if { $next >= $score } {
    foreach buffer $buffers {
      clock_regions::remove_region_delay $buffer 0
    }
    estimate_parasitics -placement
    break
  }
  set score $next
  incr added
}
foreach sector $sectors {
  set current [pin_differences $sector]
  puts [format "clock: %s clk_core minus clk_sys slow %.3f fast %.3f ns, then %.3f and %.3f ns after %d clk_sys pairs" \
    $sector [dict get $first $sector slow] [dict get $first $sector fast] [dict get $current slow] [dict get $current fast] $added]
}
global_connect
