source [file join [file dirname [info script]] kit_views.tcl]

set level [need_env HANDOFF_LEVEL {roi_sector cebalrai_roi}]
set mode [need_env HANDOFF_MODE {full reduced shift}]
set out [need_env HANDOFF_OUT]

# the slow corner's session of sign-off, whose arrivals choose the reference pins of the port budgets
read_corner_views slow
if {$level eq "cebalrai_roi"} {
  read_liberty [need_file [need_env HANDOFF_SECTOR_LIB]]
}
read_db [need_file [need_env HANDOFF_ODB]]
read_parasitics [need_env HANDOFF_SPEF]

set ::clock_tree_built 1
source constraints/$level.$mode.sdc
write_sdc -no_timestamp $out
