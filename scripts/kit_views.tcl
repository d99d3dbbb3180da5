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
