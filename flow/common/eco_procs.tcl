# Cells that were placed before an ECO stay where they are while the new ones
# are legalized, so that their wires stay valid.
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

# pins and their positions, for each signal net
proc net_signatures { } {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
