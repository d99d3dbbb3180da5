source $::env(FLOW_COMMON)/scan_stitch.tcl

# port names left on internal nets
# Flat synthesis ties scan_out low through the same net as other constant
# inputs. Once the chain drives the port, that net keeps the port's name, and
# the netlist written from the database would then drive the port from the tie
# cell as well. Such a net takes the name of its driver instead.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if { $net eq "NULL" || [$bterm getNet] eq $net } {
    continue
  }
  set driver [output_iterm $net]
  if { $driver eq "" } {
    error "scan: net [$net getName] carries a port's name and has no driver"
  }
  set name "[[$driver getInst] getName]_[[$driver getMTerm] getName]"
  $net rename $name
  puts "scan: net of port [$bterm getName] renamed $name"
}
