# Cells that were placed before an ECO stay where they are while the new ones
# are legalized, so that the trees and paths that the flow closed keep their
# places.
proc legalize_new_cells { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getUserFlag1] } {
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

proc mark_placed_cells { } {
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setUserFlag1
  }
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
