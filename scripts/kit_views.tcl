proc need_env {name {choices {}}} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  if {$choices ne {} && $::env($name) ni $choices} {
    error "$name must be one of $choices"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing $path"
  }
  return $path
}

# The kit's standard cells and both SRAMs at one corner. The standard cells are
# the copy of the kit's views that the flow and sign-off read, in the flow's
# platform folder (revision 0.1.3), or with CELL_VIEWS=kit the kit's own
# (revision 0.1.4), whose input pins carry capacitance ranges.
proc read_corner_views {corner} {
  set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
  set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
  set kit [need_env PDK_ROOT]/ihp-sg13g2/libs.ref
  set views flow
  if {[info exists ::env(CELL_VIEWS)]} {
    set views [need_env CELL_VIEWS {flow kit}]
  }
  set cells [dict get [list flow [need_env FLOW_HOME]/platforms/ihp-sg13g2/lib kit $kit/sg13g2_stdcell/lib] $views]
  read_liberty [need_file $cells/sg13g2_stdcell_$cell_corner.lib]
  foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty [need_file $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
  }
  return $cell_corner
}

# Sign-off writes its SPEF with | between levels, which the timer must be told.
proc read_parasitics {spef args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [need_file $spef]] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# A generated clock on an inner pin has no port in a timing model, and
# write_timing_model drops every arc of its registers. Deleting it lets its
# master reach those registers through the mux that case analysis holds.
proc remove_inner_clocks {} {
  set removed {}
  foreach clock [all_clocks] {
    if {![$clock is_generated]} {
      continue
    }
    set inner 0
    foreach pin [$clock sources] {
      if {![$pin is_top_level_port]} {
        set inner 1
      }
    }
    if {$inner} {
      lappend removed [get_name $clock]
      delete_generated_clock $clock
    }
  }
  return $removed
}

# write_timing_model counts a clock port's driving cell into every arc, so
# the mode's constraints are read with the clock ports undriven, and they get
# a fixed transition in its place
proc source_without_clock_drivers {sdc clock_slew} {
  rename ::set_driving_cell ::set_driving_cell_of_ports
  proc ::set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {![string match clk_* [get_full_name $port]]} {
        lappend ports $port
      }
    }
    if {$ports ne {}} {
      set_driving_cell_of_ports {*}[lrange $args 0 end-1] $ports
    }
  }
  set failed [catch {uplevel #0 [list source $sdc]} message options]
  rename ::set_driving_cell {}
  rename ::set_driving_cell_of_ports ::set_driving_cell
  if {$failed} {
    return -options $options $message
  }
  set_input_transition $clock_slew [get_ports clk_*]
}

# write_timing_model sets the SDC's derates aside: a model's setup and hold
# arcs at the inputs leave out the late derate of the block's data paths and
# the early derate of its capture clock tree (the reverse for hold), while a
# top that reads the model derates only the model's delay arcs. The
# partition's view at u_sector1/par_tol_col[0] was 0.10 ns optimistic so at
# the slow corner. input_derate_shifts measures, for each input that the
# model checks against a clock port, how much the derates take off its setup
# and its hold slack, with an input delay of zero against that port's clock
# (the one of shortest period where several share the port). It replaces the
# inputs' delays, so it runs after the model is written; the derates must
# still be set.
proc model_check_clocks {model} {
  set related {}
  set pin {}
  set file [open [need_file $model]]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> clock_pin]} {
      set current_clock $clock_pin
    } elseif {[regexp {^\s*timing_type : (setup|hold|recovery|removal)_} $line]} {
      if {$pin eq {}} {
        error "$model: a check arc outside any pin"
      }
      if {![dict exists $related $pin] || $current_clock ni [dict get $related $pin]} {
        dict lappend related $pin $current_clock
      }
    }
  }
  close $file
  return $related
}

proc input_derate_shifts {model} {
  set clock_of {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      set port [get_full_name $source]
      if {![dict exists $clock_of $port] ||
          [get_property $clock period] < [get_property [dict get $clock_of $port] period]} {
        dict set clock_of $port $clock
      }
    }
  }
  set related [model_check_clocks $model]
  if {[dict size $related] == 0} {
    error "$model has no check arcs"
  }
  dict for {pin clock_pins} $related {
    set port [get_ports $pin]
    if {$port eq {}} {
      error "$model checks $pin, which the design has no port for"
    }
    unset_input_delay $port
    foreach clock_pin $clock_pins {
      if {![dict exists $clock_of $clock_pin]} {
        error "$model checks $pin against $clock_pin, which no clock starts at"
      }
      set_input_delay 0 -clock [dict get $clock_of $clock_pin] -add_delay $port
    }
  }
  set slacks {}
  foreach derates {on off} {
    if {$derates eq "off"} {
      unset_timing_derate
    }
    dict for {pin clock_pins} $related {
      set port [get_ports $pin]
      dict set slacks $pin $derates [list [get_property $port slack_max] [get_property $port slack_min]]
    }
  }
  set shifts {}
  dict for {pin by_derates} $slacks {
    lassign [dict get $by_derates on] setup_on hold_on
    lassign [dict get $by_derates off] setup_off hold_off
    set shift {}
    foreach on [list $setup_on $hold_on] off [list $setup_off $hold_off] {
      # an unconstrained side reads as infinity or an empty slack, and keeps its arcs
      if {![string is double -strict $on] || ![string is double -strict $off] || abs($on) > 1e6 || abs($off) > 1e6} {
        lappend shift 0.0
      } else {
        lappend shift [expr {$off - $on}]
      }
    }
    dict set shifts $pin $shift
  }
  return $shifts
}

# adds each input's setup shift to its setup and recovery arcs and its hold
# shift to its hold and removal arcs; every other line is copied
proc shift_check_arcs {model out shifts} {
  set file [open [need_file $model]]
  set lines [split [read $file] "\n"]
  close $file
  set pin {}
  set kind {}
  set in_constraint 0
  set shifted 0
  set result {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
      set kind [switch -glob -- $type {
        setup_* - recovery_* {format setup}
        hold_* - removal_* {format hold}
        default {format other}
      }]
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line]} {
      set in_constraint 1
    } elseif {$in_constraint && [regexp {^\s*\}} $line]} {
      set in_constraint 0
    } elseif {$in_constraint && $kind in {setup hold} && [dict exists $shifts $pin] &&
              [regexp {^(\s*values\()(.*)(\);?\s*\\?)$} $line -> head body tail]} {
      set shift [lindex [dict get $shifts $pin] [expr {$kind eq "setup" ? 0 : 1}]]
      set new_body {}
      foreach {all quoted} [regexp -all -inline {"([^"]*)"} $body] {
        set values {}
        foreach value [split $quoted ,] {
          lappend values [format %.5f [expr {[string trim $value] + $shift}]]
        }
        lappend new_body "\"[join $values ,]\""
      }
      set line "$head[join $new_body {, }]$tail"
      incr shifted
    }
    lappend result $line
  }
  if {$shifted == 0} {
    error "$model: no check arc was shifted"
  }
  set file [open $out w]
  puts -nonewline $file [join $result "\n"]
  close $file
  return $shifted
}
