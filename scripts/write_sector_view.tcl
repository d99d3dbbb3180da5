# The partition's timing view at one corner for the top's closing pass and
# sign-off: the routed partition under the flow's constraints, its extraction
# with the capacitance scaled as sign-off scales it at that corner, the
# standard-cell views that the flow and sign-off read (read_corner_views), and
# the derates folded into the input checks (input_derate_shifts). The flow's
# own abstract (do-generate_abstract) reads the extraction unscaled and leaves
# the derates out. One corner a session, since with several loaded every view
# gets the slow delays.
source [file join [file dirname [info script]] kit_views.tcl]

set corner [need_env VIEW_CORNER {slow typ fast}]
set scale [need_env VIEW_C_SCALE]
set results [need_env VIEW_RESULTS]
set design [need_env VIEW_DESIGN]
set out [need_env VIEW_OUT]

read_corner_views $corner
read_db [need_file $results/6_final.odb]
read_sdc [need_file $results/6_final.sdc]
set_propagated_clock [all_clocks]
# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

set file [open [need_file $results/6_final.spef]]
set text [read $file]
close $file
if {[regsub -line {^\*C_UNIT 1 PF[ \t]*$} $text "*C_UNIT $scale PF" text] != 1} {
  error "$results/6_final.spef has no single *C_UNIT 1 PF line to scale"
}
set spef [file rootname $out].spef
set file [open $spef w]
puts -nonewline $file $text
close $file
unset text
read_parasitics $spef

set unshifted [file rootname $out].unshifted.lib
file delete $out $unshifted
write_timing_model -library_name $design -cell_name $design $unshifted
set shifts [input_derate_shifts $unshifted]
set arcs [shift_check_arcs $unshifted $out $shifts]
set setup_most 0.0
set hold_most 0.0
dict for {pin shift} $shifts {
  lassign $shift setup hold
  set setup_most [expr {max($setup_most, $setup)}]
  set hold_most [expr {max($hold_most, $hold)}]
}
puts [format "%s: C scaled by %s, %d check values shifted for derates over %d inputs, most %.3f ns setup and %.3f ns hold" \
  $out $scale $arcs [dict size $shifts] $setup_most $hold_most]
