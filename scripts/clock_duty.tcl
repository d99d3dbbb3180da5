set check_name clock_duty
source [file join [file dirname [info script]] flat_design.tcl]

if {$check_mode ne "full"} {
  check_fail "clk_core follows clk_pll only in full mode, not in $check_mode mode"
}
if {[info exists ::env(CHECK_CASE)]} {
  if {[catch {source [need_file $::env(CHECK_CASE)]} message]} {
    check_fail "cannot apply $::env(CHECK_CASE): $message"
  }
  puts "$check_name: $::env(CHECK_CASE) applied"
}

# The phase is a figure of the tree itself, as insertion and skew are.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}

# limits in ps, from the plan's clock distribution
set pin_window [dict get {slow {-26 -7} fast {-42 22}} $check_corner]
set distortion_budget 47

set clock clk_core
set source_clock clk_pll
set scene [sta::cmd_scene]
set mux_pattern {^u_clock_mux[/.]}
set root_pattern {^u_test_mux_(core|sys|ro|cfg)_root_buffer/A$}
sta::find_timing 1

# {clock {edge seconds}}: the latest arrival at a pin of each clock, by the
# clock edge that causes it, for one transition of the pin
proc clock_arrivals {pin transition} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq ""} {
    return {}
  }
  set paths [$vertex path_iterator $transition max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name edge]} {
      continue
    }
    set time [$path arrival]
    if {![dict exists $found $name $edge] || $time > [dict get $found $name $edge]} {
      dict set found $name $edge $time
    }
  }
  $paths finish
  return $found
}

# Time from the rise-edge arrival to the fall-edge arrival of a clock at a
# pin, whichever transitions the two edges cause there.
proc high_phase {pin name} {
  set times {}
  foreach transition {rise fall} {
    set found [clock_arrivals $pin $transition]
    foreach edge {^ v} {
      if {[dict exists $found $name $edge]} {
        dict set times $edge [dict get $found $name $edge]
      }
    }
  }
  if {[dict size $times] < 2} {
    return {}
  }
  return [expr {[dict get $times v] - [dict get $times ^]}]
}

# clk_core follows clk_pll through the clock muxes, so each change is
# counted from the clk_pll port, where the rate-switch simulation drives it
set source_pin [sta::get_port_pin [get_ports $source_clock]]
set source_phase [high_phase $source_pin $source_clock]
if {$source_phase eq {}} {
  check_fail "no $source_clock arrivals at its port"
}
set half_period [expr {[[sta::find_clock $source_clock] time fall] - [[sta::find_clock $source_clock] time rise]}]

# change of the clk_core high phase in ps
proc phase_change {pin} {
  set phase [high_phase $pin $::clock]
  if {$phase eq {}} {
    return {}
  }
  return [expr {($phase - $::source_phase) * 1e12}]
}

proc least_phase {change} {
  return [expr {$::half_period * 1e9 - abs($change) / 1000.0}]
}

proc wired {pin} {
  set net [$pin net]
  return [expr {$net ne "NULL" && $net ne "" && [$net wire_capacitance $::scene max] > 0}]
}

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "  fault: $text"
}

# core root
set core_root [get_pins -quiet -hierarchical u_test_mux_core?u_nand_out/Y]
if {[llength $core_root] != 1} {
  check_fail "found [llength $core_root] core roots u_test_mux_core/u_nand_out/Y"
}
set root_change [phase_change $core_root]
if {$root_change eq {}} {
  check_fail "no $clock arrivals at [get_full_name $core_root]"
}
puts [format "  %s port high phase %.4f ns, %s root %s %.1f ps" $source_clock [expr {$source_phase * 1e9}] \
  $clock [get_full_name $core_root] $root_change]

# partition clock pins
# In a flow database a partition's clock pin is a pin of its timing view.
# In the sign-off netlists it is a hierarchical pin, which is read at the
# earliest load inside the partition.
proc pin_reading {pin name} {
  if {![$pin is_hierarchical]} {
    return $pin
  }
  set prefix "[get_full_name [$pin instance]]/"
  set earliest {}
  set loads [$pin connected_pin_iterator]
  while {[$loads has_next]} {
    set load [$loads next]
    if {![$load is_leaf] || ![$load is_load] || [string first $prefix [get_full_name $load]] != 0} {
      continue
    }
    set found [clock_arrivals $load rise]
    if {![dict exists $found $name ^]} {
      continue
    }
    set arrival [dict get $found $name ^]
    if {$earliest eq {} || $arrival < [lindex $earliest 1]} {
      set earliest [list $load $arrival]
    }
  }
  $loads finish
  return [lindex $earliest 0]
}

set sectors [get_cells -quiet -filter "ref_name == roi_sector" u_sector*]
if {[llength $sectors] != 4} {
  check_fail "found [llength $sectors] partitions of roi_sector"
}
lassign $pin_window window_low window_high
set pin_changes {}
set readings {}
foreach sector $sectors {
  foreach name {clk_core clk_sys} {
    set pin_name [get_full_name $sector]/$name
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      check_fail "no pin $pin_name"
    }
    # without the timing view the pin's load is missing
    if {![$pin is_hierarchical] && [$pin liberty_port] in {NULL {}}} {
      check_fail "$pin_name has no timing view (CHECK_SECTOR_LIB)"
    }
    set reading [pin_reading $pin $name]
    if {$reading eq "" || ![wired $reading]} {
      check_fail "no $name arrival or no parasitics at $pin_name"
    }
    dict set readings $pin_name $reading
  }
  set pin_name [get_full_name $sector]/clk_core
  set change [phase_change [dict get $readings $pin_name]]
  if {$change eq {}} {
    check_fail "no $clock rise and fall at $pin_name"
  }
  lappend pin_changes [list $change $pin_name]
  puts [format "  %-56s %7.1f ps" $pin_name $change]
  if {$change < $window_low || $change > $window_high} {
    fault [format "%s %.1f ps, outside %d to %d ps" $pin_name $change $window_low $window_high]
  }
}
set pin_changes [lsort -real -index 0 $pin_changes]

# group roots
# the top's group buffers, the partitions' pin drivers among them, and its clock gates
set group_pins {}
set group_changes {}
set cells [concat [get_cells -quiet -hierarchical *_buffer] [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]]
foreach cell $cells {
  set instance [get_full_name $cell]
  if {[string match u_sector* $instance] || [regexp {^u_test_mux_[a-z]+_root(_local)?_buffer$} $instance]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "direction == output"]
  set change [phase_change $pin]
  if {$change eq {}} {
    continue
  }
  if {![wired $pin]} {
    check_fail "no parasitics on the net of [get_full_name $pin]"
  }
  dict set group_pins $pin 1
  lappend group_changes [list $change [get_full_name $pin]]
  puts [format "  %-56s %7.1f ps %7.3f ns" [get_full_name $pin] $change [least_phase $change]]
  if {abs($change) > $distortion_budget} {
    fault [format "%s %.1f ps, least phase %.3f ns, beyond %d ps" [get_full_name $pin] $change [least_phase $change] $distortion_budget]
  }
}
if {$group_changes eq {}} {
  check_fail "no $clock group roots"
}

# inversions
# The sense of each arc is the one that STA finds under the mode's case
# analysis. A clock gate's arc has none while its enable is free, so the
# gate's own sense is taken.
proc arc_inverts {from to} {
  set sense {}
  set edges [[lindex [$from vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge to_pin] eq $to} {
      set sense [$edge sim_timing_sense]
      if {$sense ni {positive_unate negative_unate}} {
        set sense [$edge sense]
      }
      break
    }
  }
  $edges finish
  switch $sense {
    positive_unate { return 0 }
    negative_unate { return 1 }
  }
  check_fail "arc [get_full_name $from] to [get_full_name $to] is '$sense'"
}

# {root count grouped} at every pin of a clock path, filled from the
# nearest pin already known
set known {}
proc path_inversions {path} {
  global known root_pattern group_pins
  set pins [$path pins]
  set trail {}
  set state {{} 0 0}
  foreach pin $pins {
    if {[dict exists $known $pin]} {
      set state [dict get $known $pin]
      break
    }
    if {[regexp $root_pattern [get_full_name $pin] -> root]} {
      set state [list $root 0 0]
      dict set known $pin $state
      break
    }
    lappend trail $pin
  }
  lassign $state root count grouped
  set upstream [lindex $pins [llength $trail]]
  foreach pin [lreverse $trail] {
    if {$root ne {} && $upstream ne {} && [$upstream is_load] && [$pin is_driver]
        && [$upstream instance] eq [$pin instance]} {
      incr count [arc_inverts $upstream $pin]
    }
    if {[dict exists $group_pins $pin]} {
      set grouped 1
    }
    dict set known $pin [list $root $count $grouped]
    set upstream $pin
  }
  return [list $root $count $grouped]
}

# sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  switch -glob [get_name [[$pin instance] cell]] {
    sg13g2_dl* { dict set sinks $pin latch }
    RM_IHPSG13_* { dict set sinks $pin SRAM }
    roi_sector { dict set sinks $pin partition }
    default { dict set sinks $pin register }
  }
}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  dict set sinks [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] gate
}
foreach reading [dict values $readings] {
  dict set sinks $reading partition
}

set tally {}
set counts {}
set odd {}
set rootless {}
set ungrouped {}
set mux_sinks 0
set register_changes {}
dict for {pin kind} $sinks {
  set name [get_full_name $pin]
  set clocked 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock_name]} {
      continue
    }
    set clocked 1
    if {[regexp $mux_pattern $name]} {
      incr mux_sinks
      continue
    }
    lassign [path_inversions $path] root count grouped
    if {$root eq {}} {
      lappend rootless "$name ($clock_name)"
      continue
    }
    dict incr tally "$root $kind"
    dict lappend counts $root $count
    if {$count % 2} {
      lappend odd "$name ($count from the $root root)"
    }
    if {$clock_name eq $clock && !$grouped && ![string match u_sector* $name] && $kind ne "partition"} {
      lappend ungrouped $name
    }
  }
  $paths finish
  if {!$clocked && ![regexp $mux_pattern $name]} {
    lappend rootless "$name (no clock)"
  }
  if {$kind in {register latch}} {
    set change [phase_change $pin]
    if {$change ne {}} {
      lappend register_changes [list [expr {abs($change)}] $change $name]
    }
  }
}

set kind_names {register registers latch latches gate {clock gates} SRAM {SRAM clock pins} partition {partition pins}}
foreach root [lsort [dict keys $counts]] {
  set values [lsort -integer [dict get $counts $root]]
  set parts {}
  foreach {kind kind_name} $kind_names {
    if {[dict exists $tally "$root $kind"]} {
      lappend parts "$kind_name [dict get $tally "$root $kind"]"
    }
  }
  set odd_count [llength [lsearch -all -regexp $odd "from the $root root"]]
  puts "  $root root: [join $parts {, }], [lindex $values 0] to [lindex $values end] inversions, $odd_count odd"
}
puts "  $mux_sinks clock pins of the clock mux's select path left out"
if {$odd ne {}} {
  fault "[llength $odd] sinks with an odd inversion count, [join [lrange $odd 0 4] {, }]"
}
if {$rootless ne {}} {
  fault "[llength $rootless] sinks below no tree root, [join [lrange $rootless 0 4] {, }]"
}
if {$ungrouped ne {}} {
  fault "[llength $ungrouped] $clock sinks of the top below no group root, [join [lrange $ungrouped 0 4] {, }]"
}

# verdict
# The registers' phase is printed for comparison only, because the
# rate-switch simulation judges it.
if {$register_changes ne {}} {
  lassign [lindex [lsort -real -decreasing -index 0 $register_changes] 0] - change name
  puts [format "  least %s phase at a register %.3f ns (%.1f ps at %s)" $clock [least_phase $change] $change $name]
}
set group_worst [lindex [lsort -real -decreasing -index 0 [lmap entry $group_changes {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0]
set summary [format "%s partition pins %.1f to %.1f ps (window %d to %d), least group root phase %.3f ns at %s (%.1f ps), odd inversions at %d of %d sinks" \
  $clock [lindex $pin_changes 0 0] [lindex $pin_changes end 0] $window_low $window_high \
  [least_phase [lindex $group_worst 1]] [lindex $group_worst 2] [lindex $group_worst 1] \
  [llength $odd] [tcl::mathop::+ {*}[dict values $tally]]]
if {$faults ne {}} {
  puts "FAIL $check_corner: $summary"
  exit 1
}
puts "PASS $check_corner: $summary"
