# scan shift hold of the closing pass, one corner a session
# The same mending as eco_shift.tcl (delay cells in front of each scan input
# that misses hold at this corner), on parasitics scaled as sign-off scales
# them, which the recipe writes for each corner: eco_shift.tcl read the
# nominal extraction at the fast corner and left u_extrap/sum_phi_lo[6] at
# +0.060 ns, where sign-off read -0.005 ns (run record cebalrai_roi route 7).
# Its cells are named eco_close_shift_CORNER_N, apart from the first pass's.
source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_COMMON)/eco_procs.tcl
set corner $::env(ECO_CORNER)
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$suffix.lib
foreach lib $::env(ADDITIONAL_[string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/cebalrai_roi.shift.sdc
set_propagated_clock [all_clocks]
if { [info exists ::env(ECO_REPLAY)] } {
  foreach script $::env(ECO_REPLAY) {
    puts "eco: replaying $script"
    source $script
  }
}

set margin 0.05
set edits [open $::env(ECO_OUT).tmp w]
puts $edits "# shift-mode hold edits at the $corner corner, written by eco_close_shift.tcl"
set count 0
# path objects do not survive an edit, so the endpoints are listed by name first
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  lappend endpoints [get_full_name [$path pin]]
}
foreach name $endpoints {
  set port [get_ports -quiet $name]
  for { set index 0 } { $index < 8 } { incr index } {
    set object [expr { $port ne "" ? $port : [get_pins $name] }]
    set slack [get_property $object slack_min]
    if { $slack >= $margin } {
      break
    }
    set cell [expr { $margin - $slack > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1" }]
    set buffer eco_close_shift_${corner}_$count

    # the tester's hold at a scan output is not mended here
    if { $port ne "" } {
      puts "eco: $name is a port, left as it is"
      break
    } else {
      # beside the pin: a partition's origin lies up to 1.5 mm from its
      # pins, and cells placed there drew 600 fF nets in an earlier build
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set box [$iterm getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } else {
        lassign [[$iterm getInst] getLocation] x y
      }
      set edit [format {insert_buffer -buffer_cell %s -load_pins [get_pins {%s}] -location {%s %s} -buffer_name %s -net_name %s_net} \
        $cell $name [um $x] [um $y] $buffer $buffer]
      puts $edits $edit
      eval $edit
    }
    incr count
  }
  puts [format "eco: %s hold %.3f ns at %s after %d cells" $name $slack $corner $index]
}
puts "eco: $count delay cells for shift-mode hold at the $corner corner"
close $edits
file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
