# clock groups matched on the routed top
# The trees were matched from placement estimates. Here each group (a region
# tree or a macro's own buffer) is matched again from the extracted
# parasitics, by taking matching stages out of the chain ahead of its buffer
# or adding more. The session loads the slow corner alone, because with both
# corners loaded the generated clk_core takes the slow latency to its root at
# the fast corner too, 0.43 ns too late. The stages are buffers like the
# trees', so a match at the slow corner holds at the fast one. The session
# writes its edits as a script for the later sessions to replay.
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl
define_corners slow
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach corner {slow} {
  foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/cebalrai_roi.full.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_BLOCK)/clock_regions.tcl

proc ::eco_clock_remove { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "no delay cell $name"
  }
  set source [[input_iterm $inst A] getNet]
  set inserted [[output_iterm_of $inst] getNet]
  foreach iterm [$inserted getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $inserted
  if { [$source getWire] ne "NULL" } {
    odb::dbWire_destroy [$source getWire]
  }
}

# groups and their roots: region and macro buffers, and the clock gates that
# the tree stage hung on a root net, each with the delay cells ahead of it
proc at_root { root group } {
  if { $group eq "" } {
    return [regexp {^u_test_mux_[a-z]+_root$} [$root getName]]
  }
  return [expr { [string first [$root getName]_ $group] == 0 }]
}

# back through the delay cells, the trunk's inverters and the repeaters on
# long root wires
proc chain_to_root { iterm prefix group } {
  set chain {}
  set root [$iterm getNet]
  while { ![at_root $root $group] } {
    set driver [output_iterm $root]
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set driver [$driver getInst]

    # a gate below a tree or a group buffer is no group of its own
    if { $group eq "" && [regexp {^clkbuf_|_buffer$} [$driver getName]] } {
      break
    }
    # a cell inserted under a hierarchical name lands in that hierarchy again
    # The tree stage's inverter pairs stay, since taking out one inverter
    # would invert the group's clock.
    if { [string first $prefix [$driver getName]] >= 0 && ![string match sg13g2_inv* [[$driver getMaster] getName]] } {
      lappend chain $driver
    }
    set root [[input_iterm $driver A] getNet]
  }
  return [list $root $chain]
}

set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^(.*)_buffer$} $name -> net_name] } {
    continue
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [output_iterm $net] eq "" || [[output_iterm $net] getInst] ne $inst } {
    continue
  }
  lassign [chain_to_root [input_iterm $inst A] ${net_name}_delay_ $net_name] root chain

  # a root buffer is no group
  if { [at_root $root $net_name] } {
    dict set groups $net_name [list [$root getName] $chain $inst A $net]
  }
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  lassign [chain_to_root [input_iterm $inst CLK] ${name}_delay_ ""] root chain
  if { [at_root $root ""] } {
    dict set groups $name [list [$root getName] $chain $inst CLK [[output_iterm_of $inst] getNet]]
  }
}
puts "eco: [dict size $groups] clock groups"

set edits [open $::env(ECO_OUT).tmp w]
puts $edits "# clock group edits at the slow corner, written by eco_clock.tcl"
puts $edits "proc ::eco_clock_remove [list [info args ::eco_clock_remove]] [list [info body ::eco_clock_remove]]"

# The tree stage keeps every clock tree cell from repair, and the edits below
# need the group buffers and gates free. They are kept again at the end,
# after their supplies are connected, since global_connect skips kept cells.
proc ::eco_clock_keep { keep } {
  if { !$keep } {
    set ::eco_clock_kept {}
  } else {
    global_connect
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { !$keep && [$inst isDoNotTouch] && ([regexp {_buffer(_first)?$|_delay_|_trunk_} $name] || [string match *lgcp* [[$inst getMaster] getName]]) } {
      lappend ::eco_clock_kept $name
      $inst setDoNotTouch 0
    } elseif { $keep && ($name in $::eco_clock_kept || [string match *_delay_eco_* $name]) } {
      $inst setDoNotTouch 1
    }
  }
}
puts $edits "proc ::eco_clock_keep [list [info args ::eco_clock_keep]] [list [info body ::eco_clock_keep]]"
eco_clock_keep 0
puts $edits "eco_clock_keep 0"

# The targets are the latest region or macro group of the ungated roots that
# has no matching stages to give up; the cfg and ro roots keep targets of
# their own. For clk_core and clk_sys the target is that of the partitions'
# pins, and a group's own target adds its clock's insertion inside the
# partition, as in the tree stage. A clock gate is matched to the targets but
# never sets them.
set own_targets {u_test_mux_cfg_root u_test_mux_ro_root}
set targets [dict create]
dict for {name group} $groups {
  lassign $group root chain inst pin net
  if { ![string match u_test_mux_* $root] || $pin ne "A" || [llength $chain] } {
    continue
  }
  set key [expr { $root in $own_targets ? $root : "common" }]
  foreach corner {slow} {
    set mean [clock_regions::mean_arrival [$net getName] $corner]
    if { $mean ne {} && $key eq "common" } {
      set mean [expr { $mean - [clock_regions::root_latency $root] }]
    }
    if { $mean ne {} && (![dict exists $targets $key $corner] || $mean > [dict get $targets $key $corner]) } {
      dict set targets $key $corner $mean
    }
  }
}
dict for {key target} $targets {
  puts [format "eco: target %s %.3f ns at slow" $key [dict get $target slow]]
}

proc means { net_name } {
  set slow [clock_regions::mean_arrival $net_name slow]
  return [list $slow $slow]
}

proc error_of { means target } {
  lassign $means slow
  return [expr { abs($slow - [dict get $target slow]) / [dict get $target slow] }]
}

# 0.04 ns at the slow corner
set tolerance 0.007
set count 0

# Clock gates under one gates group, each raised to the latest of them by
# buffers ahead of its CLK pin. A gate whose registers the tree stage split
# over regions has one stage more than a gate that drives its registers
# alone: on the last build the registers behind the u_merge gates spread
# from 4.07 to 4.78 ns at slow, while the groups were matched only by their
# mean. The gates group is then matched as a whole in the passes below.
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[input_iterm $inst CLK] getNet]
  set group ""
  for { set depth 0 } { $depth < 20 && $net ne "NULL" } { incr depth } {
    set driver [output_iterm $net]
    if { $driver eq "" } {
      break
    }
    set driver [$driver getInst]
    if { [string match *_gates_buffer [$driver getName]] } {
      set group [$driver getName]
      break
    }
    if { ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] } {
      break
    }
    set net [[input_iterm $driver A] getNet]
  }
  if { $group ne "" } {
    dict lappend gate_groups $group $inst
  }
}
set gate_step 0.10
dict for {group gates} $gate_groups {
  for { set round 0 } { $round < 2 } { incr round } {
    set means {}
    foreach gate $gates {
      lappend means [clock_regions::mean_arrival [[[output_iterm_of $gate] getNet] getName] slow]
    }
    set known [lsearch -all -inline -not $means {}]
    if { [llength $known] < 2 } {
      break
    }
    set latest [tcl::mathfunc::max {*}$known]
    set inserted 0
    foreach gate $gates mean $means {
      if { $mean eq {} || $latest - $mean <= 0.04 } {
        continue
      }
      set stages [expr { max(1, int(round(($latest - $mean) / $gate_step))) }]
      set base [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
      lassign [$gate getLocation] x y
      for { set index 0 } { $index < $stages } { incr index } {
        set sx [um [expr { $x + [dbu [expr { (($count % 8) - 4) * 4.8 }]] }]]
        set sy [um [expr { $y + [dbu [expr { ((($count / 8) % 2) ? -3.78 : 3.78) }]] }]]
        set edit [format {insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins {%s/CLK}] -location {%s %s} -buffer_name %s -net_name %s_net} \
          [$gate getName] $sx $sy ${base}_delay_eco_$count ${base}_delay_eco_$count]
        eval $edit
        puts $edits $edit
        incr count
        incr inserted
      }
    }
    puts [format "eco: gates of %s, round %d: latest %.3f ns at slow, %d stages ahead of gates" $group $round $latest $inserted]
  }
}
foreach pass {ungated gated} {
  dict for {name group} $groups {
    lassign $group root chain inst pin net
    if { [string match u_test_mux_* $root] != ($pass eq "ungated") } {
      continue
    }
    set key [expr { $root in $own_targets ? $root : "common" }]
    if { ![dict exists $targets $key] } {
      continue
    }
    set target [dict get $targets $key]
    if { $key eq "common" } {
      set target [dict create slow [expr { [dict get $target slow] + [clock_regions::root_latency $root] }]]
    }
    set net_name [$net getName]
    # new cells and nets take a plain name: the escaped brackets of a
    # generate block's name come out unescaped in the SPEF otherwise
    set base [regsub -all {[^A-Za-z0-9_]+} $name _]
    set now [means $net_name]
    if { [lindex $now 0] eq {} || [lindex $now 1] eq {} } {
      continue
    }
    set first $now
    set removed 0
    set added 0

    # Delay cells out, nearest the buffer or gate first, while that lessens
    # the error, alone or with one cell of another kind in its place: a delay
    # gate slows by more at the slow corner than a buffer does.
    lassign [$inst getLocation] x y
    while { [llength $chain] && [error_of $now $target] > $tolerance } {
      set cell [lindex $chain 0]
      set cell_name [$cell getName]
      set master [[$cell getMaster] getName]
      eco_clock_remove $cell_name
      set best [list {} [means $net_name]]
      foreach other $::clock_delay_cells {
        if { $other eq $master } {
          continue
        }
        set edit [format {insert_buffer -buffer_cell %s -load_pins [get_pins {%s/%s}] -location {%s %s} -buffer_name %s -net_name %s_net} \
          $other [$inst getName] $pin [um $x] [um $y] ${base}_delay_eco_$count ${base}_delay_eco_$count]
        eval $edit
        set next [means $net_name]
        eco_clock_remove [[[output_iterm [[input_iterm $inst $pin] getNet]] getInst] getName]
        if { [error_of $next $target] < [error_of [lindex $best 1] $target] } {
          set best [list $edit $next]
        }
      }
      if { [error_of [lindex $best 1] $target] >= [error_of $now $target] - 0.001 } {
        insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/$pin] \
          -location [list [um $x] [um $y]] -buffer_name ${base}_delay_kept -net_name ${base}_delay_kept_net
        break
      }
      set chain [lrange $chain 1 end]
      puts $edits [list eco_clock_remove $cell_name]
      lassign $best edit now
      if { $edit ne {} } {
        eval $edit
        puts $edits $edit
        incr count
        incr added
      }
      incr removed
    }

    # delay cells in, each the one that leaves the least error
    while { [error_of $now $target] > $tolerance && $added < 24 } {
      set best {}
      foreach master $::clock_delay_cells {
        set cell_name ${base}_delay_eco_$count
        set edit [format {insert_buffer -buffer_cell %s -load_pins [get_pins {%s/%s}] -location {%s %s} -buffer_name %s -net_name %s_net} \
          $master [$inst getName] $pin [um $x] [um $y] $cell_name $cell_name]
        eval $edit
        set next [means $net_name]
        eco_clock_remove [[[output_iterm [[input_iterm $inst $pin] getNet]] getInst] getName]
        if { [error_of $next $target] < [error_of $now $target] - 0.001
             && ($best eq {} || [error_of $next $target] < [error_of [lindex $best 1] $target]) } {
          set best [list $edit $next]
        }
      }
      if { $best eq {} } {
        break
      }
      lassign $best edit now
      eval $edit
      puts $edits $edit
      incr count
      incr added
    }
    puts [format "eco: %s mean %.3f ns, then %.3f with %d stages out and %d in, against %.3f at slow" \
      $name [lindex $first 0] [lindex $now 0] $removed $added [dict get $target slow]]
  }
}
eco_clock_keep 1
puts $edits "eco_clock_keep 1"
close $edits
file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
