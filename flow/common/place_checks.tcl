source $::env(FLOW_COMMON)/procs.tcl

set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# the flow's own copies of the SDC keep only what matched, so the source is
# read again with its warnings collected
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn { id message } {
  if { [string match "*not found*" $message] } {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_reported $id $message
}
read_sdc $::env(FLOW_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::unmatched {
  lappend failures "constraint matches nothing: $warning"
}

# unconstrained endpoints and unclocked registers
if { ![check_setup -verbose -no_clock] } {
  lappend failures "check_setup found unclocked registers"
}

# This version of check_setup takes a pin with a setup arc but no clocked
# arrival for unconstrained, even when a set_max_delay times it, as on the
# partitions' reset pins at the top. Such an endpoint passes only when its
# worst path ends in a max delay.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
  set name [string trim $line]
  set endpoint [sta::find_pin $name]
  if { $endpoint ne "" } {
    set path_ends [find_timing_paths -to $endpoint -path_delay max -group_path_count 1]
    if { $path_ends ne {} && [[lindex $path_ends 0] is_path_delay] } {
      continue
    }
  }
  lappend failures "unconstrained endpoint $name"
}

# names
# Verilog keeps instances and nets in one name space, and sign-off reads the
# netlist written from the final database.
foreach inst [$block getInsts] {
  if { [$block findNet [$inst getName]] ne "NULL" } {
    lappend failures "instance [$inst getName] has the name of a net"
  }
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED FIXED} } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if { $x % 5 || $y % 5 } {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies
# buffers added by placement have no supply until global_connect
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} && ![check_power_grid -net [$net getName]] } {
    lappend failures "supply net [$net getName] is not connected throughout"
  }
}

foreach failure [lrange $failures 0 49] {
  puts "check: $failure"
}
if { $failures ne {} } {
  error "[llength $failures] placement checks failed"
}
puts "check: constraints, macros and supplies pass"
