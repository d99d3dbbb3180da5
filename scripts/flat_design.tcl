# The caller sets check_name, and reads check_level, check_flat and check_mode_sdc.

proc check_fail {text} {
  puts "FAIL $::check_name: $text"
  puts "$::check_name: FAIL"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path]} {
    check_fail "missing $path"
  }
  return $path
}

proc need_env {name choices} {
  if {![info exists ::env($name)] || $::env($name) ni $choices} {
    check_fail "$name must be one of $choices"
  }
  return $::env($name)
}

set check_corner [need_env CHECK_CORNER {slow fast}]
set check_mode [need_env CHECK_MODE {full reduced shift}]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $check_corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $check_corner]

# libraries
if {![info exists ::env(PDK_ROOT)]} {
  check_fail "PDK_ROOT is not set"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# Standard cells: CELL_VIEWS=flow (the default) reads the copy of the kit's
# views that the flow and sign-off read, in the flow's platform folder (revision
# 0.1.3); CELL_VIEWS=kit reads the kit's own (revision 0.1.4), whose input
# pins carry capacitance ranges that the timer takes at their upper end on late
# paths and at their lower end on early ones. The two differ in nothing else
# that times a path (delay tables within 0.3%).
set check_cell_views flow
if {[info exists ::env(CELL_VIEWS)]} {
  set check_cell_views [need_env CELL_VIEWS {flow kit}]
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set check_cell_lib [dict get [list flow $flow_home/platforms/ihp-sg13g2/lib kit $kit/sg13g2_stdcell/lib] \
  $check_cell_views]/sg13g2_stdcell_$cell_corner.lib
read_liberty [need_file $check_cell_lib]
puts "$check_name: standard cells from $check_cell_lib"
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [need_file $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib]
}

if {[info exists ::env(CHECK_ODB)]} {
  # one level alone
  if {[info commands read_db] eq ""} {
    check_fail "CHECK_ODB needs openroad"
  }
  # the top's partitions, by their timing view of the same corner
  if {[info exists ::env(CHECK_SECTOR_LIB)]} {
    read_liberty [need_file $::env(CHECK_SECTOR_LIB)]
  }
  if {[catch {read_db [need_file $::env(CHECK_ODB)]} message]} {
    check_fail "cannot read $::env(CHECK_ODB): $message"
  }
  set check_level [[ord::get_db_block] getName]
  set check_flat 0
  if {[info exists ::env(CHECK_SPEF)]} {
    read_spef [need_file $::env(CHECK_SPEF)]
    set check_parasitics "extracted ($::env(CHECK_SPEF))"
  } else {
    # An unrouted level gets wire estimates from its placement, or from its
    # global route with CHECK_ESTIMATE=global_routing, so its figures are estimates.
    set estimate placement
    if {[info exists ::env(CHECK_ESTIMATE)]} {
      set estimate [need_env CHECK_ESTIMATE {placement global_routing}]
    }
    source [need_file $flow_home/platforms/ihp-sg13g2/setRC.tcl]
    if {[catch {estimate_parasitics -$estimate} message]} {
      check_fail "cannot estimate parasitics from the $estimate: $message"
    }
    set check_parasitics "estimated from [string map {_ { }} $estimate]"
  }
} else {
  # whole die
  set out [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]
  set top_netlist [need_file $out/cebalrai_roi/layout/final.v]
  set sector_netlist [need_file $out/roi_sector/layout/final.v]
  set top_spef [need_file $out/cebalrai_roi/parasitics/$cell_corner.spef]
  set sector_spef [need_file $out/roi_sector/parasitics/$cell_corner.spef]
  read_verilog $sector_netlist
  read_verilog $top_netlist
  if {[catch {link_design cebalrai_roi} message] || [get_cells -quiet u_sector3] eq ""} {
    check_fail "cebalrai_roi does not link with roi_sector beneath it: $message"
  }
  if {[catch {
    read_spef $top_spef
    foreach index {0 1 2 3} {
      read_spef -path u_sector$index $sector_spef
    }
  } message]} {
    check_fail "cannot read the parasitics: $message"
  }
  set check_level cebalrai_roi
  set check_flat 1
  set check_parasitics "extracted by sign-off"
}

# constraints
# The tree is built, so the budgets in the SDC count from the propagated arrival.
set ::clock_tree_built 1
set check_mode_sdc [need_file constraints/$check_level.$check_mode.sdc]
if {[catch {source $check_mode_sdc} message]} {
  check_fail "cannot read $check_mode_sdc: $message"
}

# partition exceptions
# Each instance reads the exceptions that the partition's own sign-off reads in this mode, from inside that
# instance, so the partition's pin names apply as written. Its reset ports are pins here, and a pin inside the
# design starts no path, so their paths are named through it. The top's bounds from its own reset ports name a
# startpoint and so take precedence on the same paths.
# A name that the instance lacks only draws a warning and drops the exception, so any warning fails the check.
if {$check_flat} {
  set sector_exceptions constraints/common/roi_sector.$check_mode.exceptions.tcl
  if {[info exists ::env(CHECK_SECTOR_EXCEPTIONS)]} {
    set sector_exceptions $::env(CHECK_SECTOR_EXCEPTIONS)
  }
  need_file $sector_exceptions
  lassign [dict get {full {clk_core clk_sys} reduced {clk_core clk_sys} shift {clk_scan clk_scan}} $check_mode] core_clock sys_clock
  foreach index {0 1 2 3} {
    sta::redirect_string_begin
    set failed [catch {
      set core_reset_paths [list -through [get_pins u_sector$index/rst_core_n]]
      set sys_reset_paths [list -through [get_pins u_sector$index/rst_sys_n]]
      current_instance u_sector$index
      source $sector_exceptions
    } message]
    current_instance
    set report [sta::redirect_string_end]
    if {$failed || [regexp {Warning|Error} $report]} {
      check_fail "cannot map $sector_exceptions onto u_sector$index: [string map {"\n" " "} "$message $report"]"
    }
  }
  puts "$check_name: $sector_exceptions read for u_sector0 to u_sector3"
}

set_propagated_clock [all_clocks]
puts "$check_name: $check_level, $check_mode mode, $check_corner corner, parasitics $check_parasitics"
