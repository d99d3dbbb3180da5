source [file join [file dirname [info script]] kit_views.tcl]

set level [need_env CHECK_LEVEL {roi_sector cebalrai_roi}]
set work [need_env CHECK_WORK]
set model [need_file [need_env CHECK_MODEL]]
source [need_file $work/paths.tcl]

# The output tables are interpolated between load points, which gave up to
# 10 ps on the hand-off paths.
set tolerance 0.030

read_corner_views $corner
read_liberty $model
read_verilog [need_file $work/wrapper.v]
link_design ${level}_wrapper
foreach line $constraints {
  eval $line
}
set_propagated_clock [all_clocks]

# the netlist's port times, relative to the clock's rising edge at zero
set delays {}
foreach path $paths {
  lassign $path kind side clock slack port far launch value
  if {$kind eq "input"} {
    dict set delays set_input_delay $port $launch $side $value
  } else {
    dict set delays set_output_delay $port $launch max 0.0
  }
}
dict for {command ports} $delays {
  dict for {port clocks} $ports {
    set add {}
    dict for {clock sides} $clocks {
      foreach {side value} $sides {
        $command -$side $value -clock [get_clocks $clock] {*}$add [get_ports $port]
      }
      set add -add_delay
    }
  }
}

proc launch_clock {end} {
  set clock [get_property $end startpoint_clock]
  return [expr {$clock in {NULL {}} ? "" : [get_name $clock]}]
}

set failures 0
foreach path $paths {
  lassign $path kind side clock slack port far launch value
  set model_slack ""
  if {$kind eq "input"} {
    foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 100 -endpoint_path_count 10] {
      if {[$end is_check] && [get_name [$end target_clk]] eq $clock && [launch_clock $end] eq $launch} {
        set found [expr {[$end slack] * 1e9}]
        if {$model_slack eq "" || $found < $model_slack} {
          set model_slack $found
        }
      }
    }
  } else {
    foreach end [sta::find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 10] {
      if {[launch_clock $end] eq $clock} {
        set found [expr {$value - [$end data_arrival_time] * 1e9}]
        if {$model_slack eq "" || $found < $model_slack} {
          set model_slack $found
        }
      }
    }
  }
  set label [format "%-6s %-5s %-8s %-16s" $kind [dict get {max setup min hold} $side] $clock $port]
  if {$model_slack eq ""} {
    incr failures
    puts "FAIL $label no path through the model (netlist slack [format %.3f $slack] ns to $far)"
    continue
  }
  set difference [expr {$model_slack - $slack}]
  set ok [expr {abs($difference) <= $tolerance}]
  if {!$ok} {
    incr failures
  }
  puts [format "%-4s %s netlist %7.3f ns, model %7.3f ns, difference %+.3f ns (%s)" \
    [expr {$ok ? "ok" : "FAIL"}] $label $slack $model_slack $difference $far]
}

if {$failures} {
  puts "model check of [file tail $model]: $failures of [llength $paths] paths differ by more than $tolerance ns"
  exit 1
}
puts "model check of [file tail $model]: [llength $paths] paths within $tolerance ns"
