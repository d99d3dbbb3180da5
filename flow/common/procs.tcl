proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc core_box { } {
  return [box_um [[ord::get_db_block] getCoreArea]]
}

proc die_box { } {
  return [box_um [[ord::get_db_block] getDieArea]]
}

proc snap { value pitch { offset 0 } } {
  return [expr { $offset + round(($value - $offset) / $pitch) * $pitch }]
}

proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# an entry names a port or a whole bus, and bus bits come most significant first
proc port_names { entries } {
  set bterms [[ord::get_db_block] getBTerms]
  set names {}
  foreach entry $entries {
    set bits {}
    foreach bterm $bterms {
      set name [$bterm getName]
      if { $name eq $entry } {
        lappend bits [list $name 0]
      } elseif { [regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $entry } {
        lappend bits [list $name $index]
      }
    }
    if { $bits eq {} } {
      error "no port matches $entry"
    }
    foreach bit [lsort -integer -decreasing -index 1 $bits] {
      lappend names [lindex $bit 0]
    }
  }
  return $names
}

# pins go in order and evenly spaced from the first position to the last
proc place_edge_pins { edge names layer first last } {
  lassign [die_box] die_llx die_lly die_urx die_ury
  set count [llength $names]
  set step [expr { $count > 1 ? ($last - $first) / ($count - 1) : 0 }]
  set pitch [expr { $edge in {west east} ? 0.42 : 0.48 }]
  if { $count > 1 && abs($step) < 2 * $pitch } {
    error "$count pins do not fit on the $edge edge between $first and $last"
  }
  set position $first
  foreach name $names {
    set along [snap $position $pitch]
    switch $edge {
      west { set location [list [expr { $die_llx + 0.5 }] $along]; set size {1.0 0.3} }
      east { set location [list [expr { $die_urx - 0.5 }] $along]; set size {1.0 0.3} }
      north { set location [list $along [expr { $die_ury - 0.5 }]]; set size {0.3 1.0} }
      south { set location [list $along [expr { $die_lly + 0.5 }]]; set size {0.3 1.0} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr { $position + $step }]
  }
}

proc unplaced_ports { } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$bterm getFirstPinPlacementStatus] eq "NONE" } {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc output_iterm_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_iterm { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# A domain is the first net upstream of a clock pin that no buffer, inverter
# or clock gate drives, so a port or a clock mux output. An odd number of
# inverters on the way marks the falling edge.
proc clock_domain { iterm } {
  set net [$iterm getNet]
  set inverted 0
  while { $net ne "NULL" } {
    set driver [output_iterm $net]
    if { $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} $master -> kind] } {
      if { $kind eq "inv" } {
        set inverted [expr { !$inverted }]
      }
      set pin [expr { $kind in {slgcp lgcp} ? "CLK" : "A" }]
      set net [[input_iterm $inst $pin] getNet]
    } else {
      break
    }
  }
  if { $net eq "NULL" } {
    return ""
  }
  return [expr { $inverted ? "[$net getName]/fall" : [$net getName] }]
}

# Verilog keeps instances and nets in one name space, so a new object may
# take no name that an instance or a net already has.
proc check_free_name { name } {
  set block [ord::get_db_block]
  if { [$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" } {
    error "the name $name is taken"
  }
}

proc new_net { name } {
  check_free_name $name
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc new_cell { master_name name } {
  check_free_name $name
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no cell $master_name"
  }
  return [odb::dbInst_create [ord::get_db_block] $master $name]
}

proc new_inst { master_name name x y } {
  set inst [new_cell $master_name $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}
