set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/procs.tcl

foreach name {CHECK_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if {![file isfile $root/flow/$level/setup.tcl]} {
  puts "FAIL no setup for $level"
  exit 1
}
source $root/flow/$level/setup.tcl

# a test case edits the database in memory before the check
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

# expected order along each edge: west to east on the north edge, north to south on the others
if {$level eq "cebalrai_roi"} {
  set expected [list \
    north [port_names $block::north_pins] $block::pin_layer_north \
    west [port_names $block::west_pins] $block::pin_layer_west]
} else {
  # clock pins of their own go at the middle of the inner edge, among the layer-B hit pins
  set east [port_names $block::east_pins]
  if {[info exists block::clock_pins]} {
    set east [linsert $east [expr {[llength $east] / 2}] {*}$block::clock_pins]
  }
  set expected [list \
    west [port_names $block::west_pins] $block::pin_layer \
    east $east $block::pin_layer]
}

set die [$block getDieArea]
set found {north {} south {} east {} west {} none {}}
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq "" || [$pin getPlacementStatus] eq "NONE"} {
    dict lappend found none [list 0 $name]
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    dict lappend found west [list [expr {-$y}] $name]
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend found east [list [expr {-$y}] $name]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend found north [list $x $name]
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend found south [list $x $name]
  } else {
    dict lappend found none [list 0 $name]
  }
  dict set layers $name [[$box getTechLayer] getName]
}

set failures 0
set listed {}
foreach {edge names layer} $expected {
  set actual [lmap entry [lsort -real -index 0 [dict get $found $edge]] { lindex $entry 1 }]
  set problem ""
  for {set index 0} {$index < max([llength $names], [llength $actual])} {incr index} {
    set want [lindex $names $index]
    set have [lindex $actual $index]
    if {$want ne $have} {
      set problem "position [expr {$index + 1}] holds [expr {$have eq {} ? {nothing} : $have}], expected [expr {$want eq {} ? {nothing} : $want}]"
      break
    }
  }
  set wrong_layer [lmap name $actual { if {[dict get $layers $name] eq $layer} continue; set name }]
  if {$problem eq "" && $wrong_layer eq {}} {
    puts "ok   $edge order: [llength $actual] pins on $layer"
  } else {
    incr failures
    if {$wrong_layer ne {}} {
      append problem [expr {$problem eq "" ? "" : ", "}] "not on $layer: [lrange $wrong_layer 0 4]"
    }
    puts "FAIL $edge order: $problem"
  }
  lappend listed {*}$names
}

set stray {}
foreach edge {north south east west none} {
  foreach entry [dict get $found $edge] {
    if {[lindex $entry 1] ni $listed} {
      lappend stray "[lindex $entry 1] ($edge)"
    }
  }
}
if {$stray eq {}} {
  puts "ok   every signal port is on its edge"
} else {
  incr failures
  puts "FAIL [llength $stray] ports off their edges: [lrange $stray 0 4]"
}

if {$failures} {
  puts "pin check of $level: $failures failed"
  exit 1
}
puts "pin check of $level: passed"
