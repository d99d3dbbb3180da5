# clock groups matched again on the routed top
# Each session loads one corner, because with both corners loaded the
# generated clk_core takes the slow latency to its root at the fast corner
# too, 0.43 ns too late.
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl
set corner $::env(ECO_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
define_corners $corner
read_liberty -corner $corner $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if { ![info exists ::env(ECO_SPEF)] || ![file exists $::env(ECO_SPEF)] } {
  error "eco: no extracted parasitics (ECO_SPEF)"
}
read_spef -corner $corner $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/cebalrai_roi.full.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_BLOCK)/clock_regions.tcl

# A first fast session measures the groups, the slow session decides the
# edits with those figures, and a second fast session, given the same
# figures, replays the edits and checks them.
if { $corner eq "slow" } {
  set step match
} elseif { [info exists ::env(ECO_CLOCK_FAST)] } {
  set step check
} else {
  set step measure
}
if { $step ne "measure" } {
  if { ![info exists ::env(ECO_CLOCK_FAST)] || ![file exists $::env(ECO_CLOCK_FAST)] } {
    error "eco: no fast figures (ECO_CLOCK_FAST) for the $step session"
  }
  source $::env(ECO_CLOCK_FAST)
}

# matching pairs
# Pairs of sg13g2_inv_2 are added and taken out only at the far end of the
# chain ahead of a group's entry cell (its buffer, the sg13g2_inv_8 of a
# partition's pin driver, or a clock gate's CLK pin), so that nothing comes
# between the two inverters of a driver.
proc ::eco_clock_chain { entry_name pin prefix } {
  set entry [[ord::get_db_block] findInst $entry_name]
  if { $entry eq "NULL" } {
    error "eco: no clock cell $entry_name"
  }
  set iterm [input_iterm $entry $pin]
  set chain {}
  while { 1 } {
    set driver [output_iterm [$iterm getNet]]
    if { $driver eq "" || [string first $prefix [[$driver getInst] getName]] != 0 } {
      return $chain
    }
    lappend chain [$driver getInst]
    set iterm [input_iterm [$driver getInst] A]
  }
}

proc ::eco_clock_even { entry_name pin } {
  set domain [clock_domain [input_iterm [[ord::get_db_block] findInst $entry_name] $pin]]
  if { [string match */fall $domain] } {
    error "eco: $entry_name/$pin takes an odd number of inversions from [file dirname $domain]"
  }
}

proc ::eco_clock_add_pair { entry_name pin prefix name master } {
  set chain [eco_clock_chain $entry_name $pin $prefix]
  if { $chain eq {} } {
    set top [[ord::get_db_block] findInst $entry_name]
    set iterm [input_iterm $top $pin]
  } else {
    set top [lindex $chain end]
    set iterm [input_iterm $top A]
  }
  set source [$iterm getNet]

  # a partition's pairs stand in a column along the channel, clk_core's
  # downwards from its driver
  lassign [$top getLocation] x y
  set offset [expr { [string match u_test_mux_core_root_u_sector* $prefix] ? -3.78 : 3.78 }]
  set x [um $x]
  set y [expr { [um $y] + $offset }]
  set first [new_inst $master ${name}_first $x $y]
  set second [new_inst $master $name $x $y]
  set inner [new_net ${name}_inner]
  set out [new_net ${name}_net]
  $iterm disconnect
  [input_iterm $first A] connect $source
  [output_iterm_of $first] connect $inner
  [input_iterm $second A] connect $inner
  [output_iterm_of $second] connect $out
  $iterm connect $out
  eco_clock_even $entry_name $pin
}

proc ::eco_clock_remove_pair { entry_name pin prefix } {
  set chain [eco_clock_chain $entry_name $pin $prefix]
  if { [llength $chain] < 2 } {
    error "eco: $entry_name has no matching pair to give up"
  }
  set first [lindex $chain end]
  set second [lindex $chain end-1]
  if { [$first getName] ne "[$second getName]_first"
       || ![string match sg13g2_inv_* [[$first getMaster] getName]]
       || ![string match sg13g2_inv_* [[$second getMaster] getName]] } {
    error "eco: [$first getName] and [$second getName] ahead of $entry_name are no matching pair"
  }
  set source [[input_iterm $first A] getNet]
  set inner [[output_iterm_of $first] getNet]
  set out [[output_iterm_of $second] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $inner
  odb::dbNet_destroy $out
  # the source net's wires end at a cell that is gone
  if { [$source getWire] ne "NULL" } {
    odb::dbWire_destroy [$source getWire]
  }
  eco_clock_even $entry_name $pin
}

# The tree stage keeps every clock tree cell from repair, and the edits below
# need the group buffers, pairs and gates free. They are kept again at the
# end, after their supplies are connected, since global_connect skips kept
# cells.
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
    } elseif { $keep && ($name in $::eco_clock_kept || [string match *_delay_eco* $name]) } {
      $inst setDoNotTouch 1
    }
  }
}

# test inputs and, in the check, the edits
eco_clock_keep 0
if { [info exists ::env(ECO_REPLAY)] } {
  foreach script $::env(ECO_REPLAY) {
    puts "eco: replaying $script"
    source $script
  }
}

# inversions from each root to its sinks
proc odd_sinks { net inverted } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} $master -> kind] } {
      if { [string match *lgcp $kind] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set out [[output_iterm_of $inst] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[odd_sinks $out [expr { $kind eq "inv" ? !$inverted : $inverted }]]
      }
    } elseif { $inverted && ![string match sg13g2_antenna* $master] } {
      lappend found [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $found
}

proc check_inversions { } {
  foreach net [[ord::get_db_block] getNets] {
    if { ![regexp {^u_test_mux_[a-z]+_root$} [$net getName]] } {
      continue
    }
    set odd [odd_sinks $net 0]
    if { $odd ne {} } {
      error "eco: [llength $odd] sinks of [$net getName] take an odd number of inversions, the first [lindex $odd 0]"
    }
  }
}
check_inversions

# groups below a root or a clock gate, and the gates of each gates group
set block [ord::get_db_block]
set groups [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^(.*)_buffer$} [$inst getName] -> net_name] } {
    continue
  }
  set net [$block findNet $net_name]
  if { $net eq "NULL" || [output_iterm $net] eq "" || [[output_iterm $net] getInst] ne $inst || [regexp {^u_test_mux_[a-z]+_root$} $net_name] } {
    continue
  }
  set entry [clock_regions::entry $inst]
  set root [[input_iterm $entry A] getNet]
  while { [string first [$root getName]_ $net_name] != 0 } {
    set driver [output_iterm $root]
    if { $driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} [[[$driver getInst] getMaster] getName]] } {
      set root ""
      break
    }
    set driver [$driver getInst]
    set root [[input_iterm $driver [expr { [string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A" }]] getNet]
  }
  if { $root eq "" } {
    continue
  }
  set kind [expr { [regexp {_u_sector[0-9]+$} $net_name] ? "partition" : "region" }]
  dict set groups [$entry getName] [dict create pin A prefix ${net_name}_delay_ net $net_name root [$root getName] kind $kind]
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set prefix [regsub -all {[^A-Za-z0-9_]+} $name _]_delay_
  set net [[input_iterm $inst CLK] getNet]
  set gates ""
  while { $net ne "NULL" } {
    set driver [output_iterm $net]
    if { $driver eq "" } {
      break
    }
    set driver [$driver getInst]
    if { [regexp {^(.*_gates)_buffer$} [$driver getName] -> gates] } {
      break
    }
    if { ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]] && [string first $prefix [$driver getName]] != 0 } {
      break
    }
    set net [[input_iterm $driver A] getNet]
  }
  if { $gates ne "" } {
    dict set groups $name [dict create pin CLK prefix $prefix net [[[output_iterm_of $inst] getNet] getName] root "" kind gate gates $gates]
  }
}
puts "eco: [dict size $groups] clock groups"

# mean arrival, pairs, and the delay of the far pair
proc measure { groups corner } {
  set figures [dict create]
  dict for {name group} $groups {
    set chain [eco_clock_chain $name [dict get $group pin] [dict get $group prefix]]
    if { [llength $chain] % 2 } {
      error "eco: $name has [llength $chain] inverters ahead of it, an odd number"
    }
    set pair {}
    if { $chain ne {} } {
      set first [input_iterm [lindex $chain end] A]
      set second [output_iterm_of [lindex $chain end-1]]
      set start [clock_regions::arrival $first $corner]
      set end [clock_regions::arrival $second $corner]
      if { $start ne {} && $end ne {} } {
        set pair [expr { $end - $start }]
      }
    }
    dict set figures $name [dict create mean [clock_regions::mean_arrival [dict get $group net] $corner] \
      pairs [expr { [llength $chain] / 2 }] pair $pair]
  }
  return $figures
}

proc typical_pair { figures } {
  set delays [lsort -real [lsearch -all -inline -not [lmap figure [dict values $figures] { dict get $figure pair }] {}]]
  if { $delays eq {} } {
    error "eco: no matching pair to measure"
  }
  return [lindex $delays [expr { [llength $delays] / 2 }]]
}

set now [measure $groups $corner]
set typical [typical_pair $now]
puts [format "eco: a matching pair takes %.3f ns at %s" $typical $corner]

# clock of each group, and the span of its group means
set domains [dict create]
dict for {name group} $groups {
  set iterm [input_iterm [$block findInst $name] [dict get $group pin]]
  while { ![regexp {^u_test_mux_([a-z]+)_root$} [[$iterm getNet] getName] -> clock] } {
    set driver [[output_iterm [$iterm getNet]] getInst]
    set iterm [input_iterm $driver [expr { [string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
  }
  dict set domains $name clk_$clock
}
proc spans { means } {
  set values [dict create]
  dict for {name mean} $means {
    if { $mean ne {} } {
      dict lappend values [dict get $::domains $name] $mean
    }
  }
  return [dict map {domain list} $values { expr { [tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list] } }]
}

# the pair delay of a group at a corner, from the first measurements
proc pair_delay { name corner } {
  set figures [expr { $corner eq "slow" ? $::first : $::eco_clock_fast }]
  set typical [expr { $corner eq "slow" ? $::first_pair : $::eco_clock_fast_pair }]
  if { ![dict exists $figures $name] || [dict get $figures $name pair] eq {} } {
    return $typical
  }
  return [dict get $figures $name pair]
}

# a group's mean as the edits so far leave it, with the pairs of the groups
# above it and, by their share of its sinks, of those below it
proc expected { name corner } {
  set figures [expr { $corner eq "slow" ? $::first : $::eco_clock_fast }]
  if { ![dict exists $figures $name] || [dict get $figures $name mean] eq {} } {
    return {}
  }
  set mean [expr { [dict get $figures $name mean] + [dict get $::counts $name] * [pair_delay $name $corner] }]
  foreach above [dict get $::above $name] {
    set mean [expr { $mean + [dict get $::counts $above] * [pair_delay $above $corner] }]
  }
  foreach {below share} [dict get $::below $name] {
    set mean [expr { $mean + $share * [dict get $::counts $below] * [pair_delay $below $corner] }]
  }
  return $mean
}

# the latest group of each target that cannot come earlier; clk_core and
# clk_sys share one target at the partitions' pins, cfg and ro keep their own
set own_targets {u_test_mux_cfg_root u_test_mux_ro_root}
proc targets { figures } {
  set targets [dict create]
  dict for {name group} $::groups {
    set root [dict get $group root]
    set mean [dict get $figures $name mean]
    if { ![regexp {^u_test_mux_[a-z]+_root$} $root] || $mean eq {} } {
      continue
    }
    set key [expr { $root in $::own_targets ? $root : "common" }]
    set value [expr { $mean - [dict get $figures $name pairs] * [pair_delay $name slow] }]
    if { $key eq "common" } {
      set value [expr { $value - [clock_regions::root_latency $root] }]
    }
    if { ![dict exists $targets $key] || $value > [dict get $targets $key] } {
      dict set targets $key $value
    }
  }
  return $targets
}

proc target_of { name targets } {
  set root [dict get $::groups $name root]
  if { $root in $::own_targets } {
    return [dict get $targets $root]
  }
  return [expr { [dict get $targets common] + [clock_regions::root_latency $root] }]
}

# spread of the expected fast means of the groups of one clock
proc fast_span { domain } {
  set means {}
  dict for {name group} $::groups {
    if { [dict get $::domains $name] eq $domain } {
      set mean [expected $name fast]
      if { $mean ne {} } {
        lappend means $mean
      }
    }
  }
  if { [llength $means] < 2 } {
    return 0.0
  }
  return [expr { [tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means] }]
}

# Pairs to add to each of the names, or to take out when negative. Slow asks
# for the count nearest its target once the error is over 0.04 ns, and fast
# cuts it back until the clock's group means span no more than the budget at
# fast, or no more than before the change when they span more already.
set fast_budget 0.45
proc choose { names slow slow_pair pairs } {
  if { abs($slow) <= 0.04 } {
    return {0 within}
  }
  set wanted [expr { max(-$pairs, min(24, int(round(-$slow / $slow_pair)))) }]
  if { abs($slow + $wanted * $slow_pair) > abs($slow) - 0.01 } {
    return {0 "within a pair"}
  }
  set domain [dict get $::domains [lindex $names 0]]
  set before [fast_span $domain]
  set direction [expr { $wanted > 0 ? 1 : -1 }]
  for { set count $wanted } { $count != 0 } { incr count [expr { -$direction }] } {
    foreach name $names {
      dict incr ::counts $name $count
    }
    set span [fast_span $domain]
    foreach name $names {
      dict incr ::counts $name [expr { -$count }]
    }
    if { $span <= $::fast_budget || $span <= $before + 1e-6 } {
      break
    }
  }
  if { $count != $wanted } {
    set verdict [format "fast won, slow asked for %+d" $wanted]
  } elseif { $span > $before + 1e-6 } {
    set verdict [format "slow won, fast span %.3f then %.3f ns" $before $span]
  } else {
    set verdict [format "agreed, fast span %.3f then %.3f ns" $before $span]
  }
  return [list $count $verdict]
}

proc apply { name count } {
  set group [dict get $::groups $name]
  set pin [dict get $group pin]
  set prefix [dict get $group prefix]
  for { set index 0 } { $index < abs($count) } { incr index } {
    if { $count > 0 } {
      set edit [list eco_clock_add_pair $name $pin $prefix ${prefix}eco$::serial $::clock_stage_cell]
      incr ::serial
    } else {
      set edit [list eco_clock_remove_pair $name $pin $prefix]
    }
    {*}$edit
    lappend ::edits $edit
  }
  dict incr ::counts $name $count
}

proc means_of { figures } {
  return [dict map {name figure} $figures { dict get $figure mean }]
}

proc expected_means { corner } {
  return [dict map {name group} $::groups { expected $name $corner }]
}

proc report_change { unit slow slow_pair count verdict } {
  puts [format "eco: %s %+d pairs, %s; slow error %+.3f ns, %+.3f expected" \
    $unit $count $verdict $slow [expr { $slow + $count * $slow_pair }]]
}

# the first fast session writes its figures for the slow session
if { $step eq "measure" } {
  set table [open $::env(ECO_OUT).tmp w]
  puts $table "# clock group figures at the fast corner, written by eco_clock.tcl"
  puts $table [list set ::eco_clock_fast $now]
  puts $table [list set ::eco_clock_fast_pair $typical]
  close $table
  file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
} elseif { $step eq "check" } {
  # fast check of the replayed edits
  # The edits may not widen the span of any clock's group means at fast
  # beyond the fast budget. The means are also set against those that the
  # slow session expected, in which every new pair takes the delay of the
  # routed pairs.
  if { ![info exists ::eco_clock_expected] } {
    error "eco: the replayed scripts hold no expected fast figures"
  }
  set worst 0.0
  dict for {name figure} $now {
    if { ![dict exists $::eco_clock_expected $name] } {
      error "eco: $name is no group of the replayed edits"
    }
    set mean [dict get $figure mean]
    set wanted [dict get $::eco_clock_expected $name fast]
    if { $mean ne {} && $wanted ne {} } {
      set worst [expr { max($worst, abs($mean - $wanted)) }]
    }
  }
  set before [spans [means_of $::eco_clock_fast]]
  set after [spans [means_of $now]]
  set wanted [spans [dict map {name figure} $::eco_clock_expected { dict get $figure fast }]]
  set lines [list [format "largest difference from the expected fast means: %.3f ns" $worst]]
  set misses {}
  dict for {domain span} $before {
    lappend lines [format "%s group means span %.3f ns at fast before the edits, %.3f after and %.3f expected" \
      $domain $span [dict get $after $domain] [dict get $wanted $domain]]
    if { [dict get $after $domain] > $fast_budget && [dict get $after $domain] > $span + 0.005 } {
      lappend misses $domain
    }
  }
  foreach line $lines {
    puts "eco: $line"
  }
  if { $misses ne {} } {
    error [format "eco: the edits widen the fast span of %s beyond %.2f ns" [join $misses ", "] $fast_budget]
  }
  set report [open $::env(ECO_OUT).tmp w]
  puts $report [join $lines \n]
  close $report
  file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
} else {
  set edits {}
  set serial 0

  # where each group stands among the others: the gates and gates groups
  # above it, and the groups below it with their share of its sinks
  set first $now
  set first_pair $typical
  set counts [dict map {name group} $groups { expr 0 }]
  set above [dict create]
  set below [dict map {name group} $groups { list }]
  set sinks [dict map {name group} $groups {
    llength [clock_regions::sinks [$block findNet [dict get $group net]] [string match *_gates [dict get $group net]]]
  }]
  dict for {name group} $groups {
    set found {}
    set iterm [input_iterm [$block findInst $name] [dict get $group pin]]
    while { 1 } {
      set driver [output_iterm [$iterm getNet]]
      if { $driver eq "" } {
        break
      }
      set driver [$driver getInst]
      if { ![regexp {^sg13g2_(buf|inv|dlygate|.*lgcp)} [[$driver getMaster] getName]] } {
        break
      }
      if { [dict exists $groups [$driver getName]] } {
        lappend found [$driver getName]
      }
      set iterm [input_iterm $driver [expr { [string match *lgcp* [[$driver getMaster] getName]] ? "CLK" : "A" }]]
    }
    dict set above $name $found
    foreach upper $found {
      if { [dict get $sinks $upper] > 0 } {
        dict lappend below $upper $name [expr { double([dict get $sinks $name]) / [dict get $sinks $upper] }]
      }
    }
  }

  # clock gates of a gates group
  # A gate whose registers the tree stage split over regions has one stage
  # more than a gate that drives its registers alone: on an earlier build the
  # registers behind the u_merge gates spread from 4.07 to 4.78 ns at slow,
  # while the groups were matched only by their mean. Each gate is brought to
  # the latest gate of its group, and the gates group is then matched as a
  # whole.
  set gates_groups [dict create]
  dict for {name group} $groups {
    if { [dict get $group kind] eq "gate" } {
      dict lappend gates_groups [dict get $group gates] $name
    }
  }
  dict for {gates members} $gates_groups {
    set latest {}
    foreach name $members {
      set mean [dict get $first $name mean]
      if { $mean ne {} } {
        set value [expr { $mean - [dict get $first $name pairs] * [pair_delay $name slow] }]
        set latest [expr { $latest eq {} ? $value : max($latest, $value) }]
      }
    }
    if { [llength $members] < 2 || $latest eq {} } {
      continue
    }
    foreach name $members {
      set mean [dict get $first $name mean]
      if { $mean eq {} } {
        continue
      }
      set slow [expr { $mean - $latest }]
      lassign [choose [list $name] $slow [pair_delay $name slow] [dict get $first $name pairs]] count verdict
      if { $count != 0 || [string match fast* $verdict] } {
        report_change $name $slow [pair_delay $name slow] $count $verdict
        apply $name $count
      }
    }
  }

  # groups, those on a root first and then those behind a clock gate
  # Each change is judged by the delays of the routed pairs that the tree
  # stage put in, as first measured. In this session's timing a new pair has
  # no parasitics, and the net that drives it loses the load of its new pin,
  # so on the top's placement estimates an added pair read 0.051 ns at slow
  # against 0.083 ns for a routed one.
  # The partitions of a root take the same pairs, by their mean error, since
  # they are reached through the same cells and equal wire. Matched one by
  # one in the tree stage, they ended 4 and 5 stages deep and their pins
  # 90 ps apart.
  set pairs [dict map {name figure} $first { dict get $figure pairs }]
  set targets [targets [dict map {name group} $groups { dict create mean [expected $name slow] pairs [dict get $pairs $name] }]]
  dict for {key value} $targets {
    puts [format "eco: target %s %.3f ns at slow" $key $value]
  }
  foreach pass {root gate} {
    set units [dict create]
    dict for {name group} $groups {
      set on_root [regexp {^u_test_mux_[a-z]+_root$} [dict get $group root]]
      if { [dict get $group kind] eq "gate" || $on_root != ($pass eq "root") || [expected $name slow] eq {} } {
        continue
      }
      if { [dict get $group root] ni $own_targets && ![dict exists $targets common] } {
        continue
      }
      set unit [expr { [dict get $group kind] eq "partition" ? "[dict get $group root] partitions" : $name }]
      dict lappend units $unit $name
    }
    dict for {unit names} $units {
      set slow 0.0
      set slow_pair 0.0
      set least 1000
      foreach name $names {
        set slow [expr { $slow + [expected $name slow] - [target_of $name $targets] }]
        set slow_pair [expr { $slow_pair + [pair_delay $name slow] }]
        set least [expr { min($least, [dict get $pairs $name] + [dict get $counts $name]) }]
      }
      set slow [expr { $slow / [llength $names] }]
      set slow_pair [expr { $slow_pair / [llength $names] }]
      lassign [choose $names $slow $slow_pair $least] count verdict
      if { $count == 0 && ![string match fast* $verdict] } {
        continue
      }
      report_change $unit $slow $slow_pair $count $verdict
      foreach name $names {
        apply $name $count
      }
    }
  }
  check_inversions

  # figures before and after
  set after [measure $groups slow]
  set worst 0.0
  dict for {name figure} $after {
    set wanted [expected $name slow]
    if { [dict get $figure mean] ne {} && $wanted ne {} } {
      set worst [expr { max($worst, abs([dict get $figure mean] - $wanted)) }]
    }
  }
  puts [format "eco: largest difference of this session's slow means from the expected: %.3f ns" $worst]
  set before_slow [spans [means_of $first]]
  set after_slow [spans [expected_means slow]]
  set measured_slow [spans [means_of $after]]
  set before_fast [spans [means_of $eco_clock_fast]]
  set after_fast [spans [expected_means fast]]
  dict for {domain span} $before_slow {
    puts [format "eco: %s group means span %.3f ns at slow before the edits and %.3f expected after (%.3f in this timing), %.3f and %.3f at fast" \
      $domain $span [dict get $after_slow $domain] [dict get $measured_slow $domain] [dict get $before_fast $domain] [dict get $after_fast $domain]]
    if { [dict get $after_fast $domain] > $fast_budget } {
      puts [format "eco: %s group means span more than %.2f ns at fast" $domain $fast_budget]
    }
  }
  set added 0
  set removed 0
  foreach edit $edits {
    if { [lindex $edit 0] eq "eco_clock_add_pair" } {
      incr added
    } else {
      incr removed
    }
  }
  puts "eco: $added pairs added and $removed taken out in [llength [lsearch -all -not [dict values $counts] 0]] groups"

  # the edits, for the later sessions to replay
  set expected [dict map {name group} $groups {
    list slow [expected $name slow] fast [expected $name fast]
  }]
  set script [open $::env(ECO_OUT).tmp w]
  puts $script "# clock group edits, written by eco_clock.tcl at the slow corner"
  foreach procedure {eco_clock_chain eco_clock_even eco_clock_add_pair eco_clock_remove_pair eco_clock_keep} {
    puts $script [list proc ::$procedure [info args ::$procedure] [info body ::$procedure]]
  }
  puts $script "eco_clock_keep 0"
  foreach edit $edits {
    puts $script $edit
  }
  puts $script "eco_clock_keep 1"
  puts $script [list set ::eco_clock_expected $expected]
  close $script
  file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
}
