source [file join [file dirname [info script]] kit_views.tcl]

set level [need_env HANDOFF_LEVEL {roi_sector cebalrai_roi}]
set mode [need_env HANDOFF_MODE {full reduced shift}]
set corner [need_env HANDOFF_CORNER {slow typ fast}]
set out [need_env HANDOFF_OUT]
set clock_slew [need_env HANDOFF_CLOCK_SLEW]

# one corner a session, since with several loaded every view gets the slow delays
read_corner_views $corner
if {$level eq "cebalrai_roi"} {
  read_liberty [need_file [need_env HANDOFF_SECTOR_LIB]]
}
read_db [need_file [need_env HANDOFF_ODB]]

set ::clock_tree_built 1
source_without_clock_drivers constraints/$level.$mode.sdc $clock_slew

set removed [remove_inner_clocks]
if {$removed ne {}} {
  puts "timed from their masters: $removed"
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model adds the integrator's load to each output, so the SDC's load is
# taken off. The parasitics are read again after every load change, because
# the timer keeps the reduced nets that it made while the SDC was read, and
# the outputs' arcs would count the old load twice.
set_load 0 [all_outputs]
read_parasitics [need_env HANDOFF_SPEF]

# write_timing_model sets the derates aside, so they are folded into the
# input checks afterwards (input_derate_shifts), as in the partition's views
# for the top's sign-off; a reader derates the model's delay arcs itself. The
# model as written stays in the logs folder beside the level's folder, where
# check-models shows that it fails.
set unshifted [file join [file dirname [file dirname $out]] logs [file tail $out].unshifted]
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $unshifted
set arcs [shift_check_arcs $unshifted $out [input_derate_shifts $unshifted]]
puts "wrote $out, $arcs check values moved by the derates"
