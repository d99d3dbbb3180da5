set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

set failures 0
proc judge {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

# parasitics
# A driver whose net has no load, such as a clock tree's dummy load cell,
# needs none, and neither does a tie cell's constant net.
proc needs_parasitics {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1
  }
  if {[$pin is_top_level_port]} {
    set net [get_nets -quiet $name]
  } else {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $pin] ref_name]]} {
      return 0
    }
    set net [$pin net]
  }
  if {$net eq "NULL" || $net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

if {$check_parasitics ne "estimated from placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    check_fail "report_parasitic_annotation gave no count"
  }
  set missing {}
  set partial {}
  set section missing
  foreach line [split $annotation "\n"] {
    if {[string match "Found * partially *" $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name] && [needs_parasitics $name]} {
      lappend $section $name
    }
  }
  judge [expr {[llength $missing] == 0}] "[llength $missing] loaded nets without parasitics [lrange $missing 0 4]"
  judge [expr {[llength $partial] == 0}] "[llength $partial] nets with some pins outside their parasitics [lrange $partial 0 4]"
}

# slack
sta::find_timing 1
foreach {check side} {setup max hold min} {
  set slack [sta::worst_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  judge [expr {$slack >= 0.0 && $violators == 0}] \
    [format "%s worst slack %.3f ns, total negative %.3f ns, %d violating endpoints" \
       $check [expr {$slack * 1e9}] [expr {$total * 1e9}] $violators]
}

if {$failures} {
  report_checks -path_delay min_max -format end -group_path_count 5
  puts "flat_timing: FAIL ($failures)"
  exit 1
}
puts "flat_timing: PASS"
