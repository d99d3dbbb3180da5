set check_name clock_tree
source [file join [file dirname [info script]] flat_design.tcl]

# Insertion and skew are figures of the tree itself, so they are taken
# without the on-chip variation derates that the timing sign-off adds.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early $kind 1.0
  set_timing_derate -late $kind 1.0
}

# limits in ns: insertion, skew
set limits {
  clk_core {5.1 0.6}
  clk_sys {5.1 0.8}
  clk_ro {2.7 0.5}
  clk_cfg {2.7 0.5}
}
# the rate mode moves only clk_core
set judged [expr {$check_mode eq "full" ? [dict keys $limits] : {clk_core}}]

# The clock mux's own flip-flops switch the clocks ahead of the mux, so they
# are clocked from the sources by design and stand apart from the trees.
set mux_pattern {u_clock_mux/*}
set mux_sinks 0

# latency of each register and SRAM clock pin, from the rising edge at the clock's source port
sta::find_timing 1
set sinks {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[string match $mux_pattern [get_full_name $pin]]} {
    incr mux_sinks
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        continue
      }
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  set name [get_full_name $pin]
  if {$found eq {}} {
    lappend unclocked $name
    continue
  }
  set level [expr {[regexp {^(u_sector[0-9])/} $name -> sector] ? $sector : $check_level}]
  dict for {clock latency} $found {
    dict lappend sinks $clock [list $latency $level $name]
  }
}

set failures 0
proc judge {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

puts "  $mux_sinks clock pins of the clock mux ($mux_pattern) left out"
judge [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] register clock pins reached by no clock [lrange $unclocked 0 2]"

foreach clock $judged {
  lassign [dict get $limits $clock] insertion_limit skew_limit
  if {[get_clocks -quiet $clock] eq ""} {
    if {$check_flat} {
      judge 0 "$clock is not defined in $check_mode_sdc"
    } else {
      puts "  $clock is not a clock of $check_level"
    }
    continue
  }
  if {![dict exists $sinks $clock]} {
    judge 0 "$clock reaches no register"
    continue
  }
  set ordered [lsort -real -index 0 [dict get $sinks $clock]]
  lassign [lindex $ordered 0] earliest - earliest_pin
  lassign [lindex $ordered end] latest - latest_pin
  set skew [expr {$latest - $earliest}]

  # each level's share, for balancing the top's tree against the partitions
  set levels {}
  foreach sink $ordered {
    lassign $sink latency level
    dict lappend levels $level $latency
  }
  foreach level [lsort [dict keys $levels]] {
    set values [dict get $levels $level]
    puts [format "  %-8s %-12s %6d sinks %6.3f to %6.3f ns" $clock $level [llength $values] \
            [lindex $values 0] [lindex $values end]]
  }
  judge [expr {$latest <= $insertion_limit}] \
    [format "%s insertion %.3f ns at %s, limit %.1f ns" $clock $latest $latest_pin $insertion_limit]
  judge [expr {$skew <= $skew_limit}] \
    [format "%s skew %.3f ns over %d sinks (%.3f to %.3f ns, earliest %s), limit %.1f ns" \
       $clock $skew [llength $ordered] $earliest $latest $earliest_pin $skew_limit]
}

# In reduced mode clk_core is clk_sys through the mux, and paths between the two are timed as one phase.
if {$check_mode eq "reduced" && [dict exists $sinks clk_core] && [dict exists $sinks clk_sys]} {
  set both [lsort -real [lmap sink [concat [dict get $sinks clk_core] [dict get $sinks clk_sys]] {lindex $sink 0}]]
  puts [format "  clk_core and clk_sys together span %.3f to %.3f ns" [lindex $both 0] [lindex $both end]]
}

if {$failures} {
  puts "clock_tree: FAIL ($failures)"
  exit 1
}
puts "clock_tree: PASS"
