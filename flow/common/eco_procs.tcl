# Cells that were placed before an ECO stay where they are while the new ones
# are legalized, so that the trees and paths that the flow closed keep their
# places.
proc legalize_new_cells { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getUserFlag1] && [unchanged $inst] } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Each cell's master and place before the edits, so that the nets of every
# new, resized or moved cell can be routed again.
proc mark_placed_cells { } {
  set ::eco_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setUserFlag1
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}

# A cell that repair resized keeps its flag but may now overlap its
# neighbours, so only cells with their first master and place are held.
proc unchanged { inst } {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  return [expr { [dict exists $::eco_cells $name] && [dict get $::eco_cells $name] eq $now }]
}

proc destroy_changed_wires { } {
  set nets [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [unchanged $inst] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $changed cells new, resized or moved; wires of $destroyed of their [dict size $nets] nets removed"
}

# A cell that takes a larger master may move.
proc swap_master { name master_name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "no cell $master_name"
  }
  $inst swapMaster $master
  $inst clearUserFlag1
  puts "eco: $name is now $master_name"
}
