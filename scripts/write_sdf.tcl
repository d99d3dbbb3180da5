set check_name write_sdf
source [file join [file dirname [info script]] flat_design.tcl]

if {![info exists ::env(SDF_FILE)]} {
  check_fail "SDF_FILE is not set"
}
write_sdf -divider / -digits 4 $::env(SDF_FILE)
puts "write_sdf: $::env(SDF_FILE)"
