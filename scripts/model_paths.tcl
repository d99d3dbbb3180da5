source [file join [file dirname [info script]] kit_views.tcl]

set level [need_env CHECK_LEVEL {roi_sector cebalrai_roi}]
set mode [need_env CHECK_MODE {full reduced shift}]
set corner [need_env CHECK_CORNER {slow typ fast}]
set signoff_out [need_env SIGNOFF_OUT]
set work [need_env CHECK_WORK]
file mkdir $work

# the final database and parasitics as sign-off read them, the top with its
# partitions as their own models
set cell_corner [read_corner_views $corner]
if {$level eq "cebalrai_roi"} {
  read_liberty [need_file [need_env CHECK_SECTOR_LIB]]
}
read_db [need_file $signoff_out/$level/layout/final.odb]

set ::clock_tree_built 1
source_without_clock_drivers constraints/$level.$mode.sdc [need_env CHECK_CLOCK_SLEW]
set_propagated_clock [all_clocks]

# The models hold the derates in their input checks, and the checking
# session derates their delay arcs as the constraints' derates say
# parasitics after the constraints, as sign-off reads them
read_parasitics $signoff_out/$level/parasitics/$cell_corner.spef

# Clocks and loads for the wrapper, with each inner clock timed as its
# master. The inputs' driving cells are left out, because the arrivals taken
# from the netlist include their delay.
set sdc $work/netlist.sdc
write_sdc -no_timestamp $sdc
set masters {}
set kept {}
set file [open $sdc]
foreach line [split [string map [list \\\n { }] [read $file]] \n] {
  if {[regexp {^create_generated_clock -name (\S+) .*-master_clock \[get_clocks \{(\S+)\}\]} $line -> clock master]} {
    dict set masters $clock $master
  } elseif {[regexp {^create_clock -name (\S+) } $line]} {
    lappend kept $line
  } elseif {[regexp {^set_clock_uncertainty .* (\S+)$} $line -> clock] && ![dict exists $masters $clock]} {
    lappend kept $line
  } elseif {[regexp {^(set_load|set_input_transition|set_timing_derate) } $line]} {
    lappend kept $line
  }
}
close $file
proc port_clock {clock} {
  if {$clock in {NULL {}}} {
    return ""
  }
  set name [get_name $clock]
  return [expr {[dict exists $::masters $name] ? [dict get $::masters $name] : $name}]
}

# wrapper around the model, port for port
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    dict lappend buses $base [list $index $direction]
  } else {
    dict lappend buses $name [list {} $direction]
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  set indices [lsearch -all -inline -not [lmap bit $bits { lindex $bit 0 }] {}]
  set range [expr {$indices eq {} ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
  lappend declarations "  ${direction} ${range}$base"
  lappend connections "    .$base\($base\)"
}
set file [open $work/wrapper.v w]
puts $file "module ${level}_wrapper \("
puts $file "[join $declarations ",\n"]\n\);"
puts $file "  $level u_model \(\n[join $connections ",\n"]\n  \);"
puts $file "endmodule"
close $file

# Boundary paths: the worst register check from the data inputs and the worst
# output from a register, for each clock, and the worst hold check from the
# inputs. Outputs are compared on setup alone, because the model gives every
# output the latest of its arrivals.
set inputs [all_inputs -no_clocks]
set picked {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -from $inputs -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_check]} {
      continue
    }
    set clock [port_clock [$end target_clk]]
    set launch [port_clock [get_property $end startpoint_clock]]
    if {$clock eq "" || $launch eq ""} {
      continue
    }
    set key "input $side $clock"
    set slack [expr {[$end slack] * 1e9}]
    if {![dict exists $picked $key] || $slack < [lindex [dict get $picked $key] 0]} {
      set points [get_property $end points]
      set port [get_property [lindex $points 0] pin]
      set arrival [get_property [lindex $points 0] arrival]
      dict set picked $key [list $slack [get_full_name $port] [get_full_name [$end pin]] $launch $arrival]
    }
  }
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  set clock [port_clock [get_property $end startpoint_clock]]
  if {![$end is_output_delay] || $clock eq "" || [$start is_top_level_port]} {
    continue
  }
  set key "output max $clock"
  set slack [expr {[$end slack] * 1e9}]
  if {![dict exists $picked $key] || $slack < [lindex [dict get $picked $key] 0]} {
    dict set picked $key [list $slack [get_full_name [$end pin]] [get_full_name $start] \
      $clock [expr {[$end data_required_time] * 1e9}]]
  }
}
if {![dict size $picked]} {
  error "no boundary path in $level, $mode mode"
}

set file [open $work/paths.tcl w]
puts $file "set mode $mode"
puts $file "set corner $corner"
puts $file [list set constraints $kept]
puts $file "set paths {"
dict for {key values} $picked {
  puts $file "  [list [list {*}$key {*}$values]]"
}
puts $file "}"
close $file
puts "[dict size $picked] boundary paths of $level, $mode mode, $corner corner in $work"
