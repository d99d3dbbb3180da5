set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/procs.tcl
source $root/flow/roi_sector/setup.tcl

set work $::env(CHECK_WORK)
set results $work/results/ihp-sg13g2/roi_sector/base
set odb [expr { [info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$results/3_place.odb" }]
set vars_file $work/objects/ihp-sg13g2/roi_sector/base/vars.sh

# Utilization is held to 53% within 2 points. One row of core height moves
# it by 0.3 points, and ordinary RTL changes move the placed cell area by a
# few percent, so a larger miss means that the core must be derived again.
set target_utilization 53.0
set utilization_tolerance 2.0
set pin_keepout 10.0
set scan_chains 2
set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist

set failures 0
proc result { ok item detail } {
  global failures
  puts [format "%-4s %-28s %s" [expr { $ok ? "ok" : "FAIL" }] $item $detail]
  if { !$ok } {
    incr failures
  }
}

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

read_db $odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set settings {}
set file [open $vars_file]
foreach line [split [read $file] "\n"] {
  if { [regexp {^export ([A-Z_0-9]+)="(.*)"$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $file

# utilization
set cell_area 0
set macro_area 0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![$master isFiller] && [$master getType] ne "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
    lappend cells $inst
  }
}
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
set utilization [expr { 100.0 * $cell_area / ($core_area - $macro_area) }]
result [expr { abs($utilization - $target_utilization) <= $utilization_tolerance }] utilization \
  [format "%.1f%% (%.0f um2 of cells, %.0f um2 free)" $utilization $cell_area [expr { $core_area - $macro_area }]]

# banks
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
    foreach bank {a0 a1 b0 b1} {
      if { [string match *u_bank_$bank/* [$inst getName]] } {
        dict set banks $bank $inst
      }
    }
  }
}
result [expr { [dict size $banks] == 4 }] "bank count" "[dict size $banks] of 4 found"
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  set north [expr { [string index $bank 1] eq "0" }]
  set west [expr { [string index $bank 0] eq "a" }]
  set orientation [$inst getOrient]
  set ok [expr { $orientation eq ($north ? "R0" : "MX") }]
  set ok [expr { $ok && ($north ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]) }]
  set ok [expr { $ok && ($west ? [$box xMax] < $middle_x : [$box xMin] > $middle_x) }]
  result $ok "bank $bank" "$orientation at ([um [$box xMin]], [um [$box yMin]])"
}

# keep-outs
set band_lly [$core yMin]
set band_ury [$core yMax]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if { [$box yMin] > $middle_y } {
    set band_ury [expr { min($band_ury, [$box yMin]) }]
  } else {
    set band_lly [expr { max($band_lly, [$box yMax]) }]
  }
}
set keepout [expr { round($pin_keepout * [$block getDbUnitsPerMicron]) }]
set intruders {}
foreach inst $cells {
  set box [$inst getBBox]
  if { [$box yMax] > $band_ury - $keepout || [$box yMin] < $band_lly + $keepout } {
    lappend intruders [$inst getName]
  }
}
result [expr { $intruders eq {} }] keep-outs "[llength $intruders] cells outside the band [lrange $intruders 0 2]"

# pins
# the setup's inner edge group and any clock pins of their own on the east edge, all others on the west, both beside the band
set east_names [port_names $block::east_pins]
if { [info exists block::clock_pins] } {
  lappend east_names {*}$block::clock_pins
}
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  if { $pin eq "" || [$pin getPlacementStatus] eq "NONE" } {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set want [expr { $name in $east_names ? "east" : "west" }]
  set edge [expr { [$box xMin] == [$die xMin] ? "west" : ([$box xMax] == [$die xMax] ? "east" : "other") }]
  if { $edge ne $want || [$box yMin] < $band_lly || [$box yMax] > $band_ury } {
    lappend misplaced "$name on $edge"
  }
  dict incr layers [[$box getTechLayer] getName]
}
result [expr { $misplaced eq {} }] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

# routing layers
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set ok [expr { [dict get $settings MAX_ROUTING_LAYER] eq "Metal5"
               && [dict get $settings MIN_ROUTING_LAYER] in $allowed }]
dict for {layer count} $layers {
  set ok [expr { $ok && $layer in $allowed }]
}
set high {}
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" } {
    continue
  }
  $decoder begin [$net getWire]
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode in $segments && [[$decoder getLayer] getName] ni $allowed } {
      lappend high [$net getName]
      break
    }
  }
}
set ok [expr { $ok && $high eq {} }]
result $ok "routing layers" \
  "[dict get $settings MIN_ROUTING_LAYER]-[dict get $settings MAX_ROUTING_LAYER], pins on [dict keys $layers], [llength $high] nets above Metal5"

# supply pins
set supply_layers {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict incr supply_layers "[$net getName]:[[$box getTechLayer] getName]"
        }
      }
    }
  }
}
set ok [expr { [dict size $supply_layers] == 2 && [dict exists $supply_layers VDD:TopMetal1]
               && [dict exists $supply_layers VSS:TopMetal1] }]
result $ok "supply pins" [dict keys $supply_layers]

# scan chains
proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_of { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  while { $net ne "NULL" } {
    set iterm [driver $net]
    if { $iterm eq "" } {
      break
    }
    set source [$iterm getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp)} $master -> kind] } {
      set inverted [expr { $kind eq "inv" ? !$inverted : $inverted }]
      set net [[$source findITerm [expr { $kind in {slgcp lgcp} ? "CLK" : "A" }]] getNet]
    } else {
      break
    }
  }
  return "[expr { $net eq "NULL" ? "none" : [$net getName] }][expr { $inverted ? "/fall" : "" }]"
}

# the scan sinks reached from a net, through buffers and hold delay cells
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  while { $nets ne {} } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { $pin eq "SCD" } {
        lappend sinks [list flop $inst]
      } elseif { [string match sg13g2_dllrq* $master] && $pin eq "D" } {
        lappend sinks [list lockup $inst]
      }
    }
  }
  return $sinks
}

set scan_flops {}
foreach inst $cells {
  if { [string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    lappend scan_flops [$inst getName]
  }
}
set plain_flops 0
foreach inst $cells {
  if { [string match sg13g2_dfrbp* [[$inst getMaster] getName]] } {
    incr plain_flops
  }
}
result [expr { $plain_flops == 0 }] "scan replacement" "[llength $scan_flops] scan flops, $plain_flops left plain"

set stage_pattern {^(.*[/.])stage\\?\[([0-9]+)\\?\]}
set in_chain {}
set lengths {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set problems {}
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set last ""
  set clock ""
  set changes 0
  set lockups 0
  set last_kind ""
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend problems "[llength $sinks] scan sinks after [expr { $last eq {} ? {scan_in} : [$last getName] }]"
      break
    }
    lassign [lindex $sinks 0] kind item
    if { $kind eq "port" } {
      if { $item ne "scan_out\[$chain\]" } {
        lappend problems "ends on port $item"
      }
      break
    }
    if { $kind eq "lockup" } {
      if { $last eq "" || [clock_of $item GATE_N] ne [clock_of $last CLK] } {
        lappend problems "lockup [$item getName] is not clocked by the flop before it"
      }
      incr lockups
      set net [[$item findITerm Q] getNet]
      set last_kind lockup
      continue
    }
    set name [$item getName]
    if { [dict exists $in_chain $name] } {
      lappend problems "$name reached twice"
      break
    }
    dict set in_chain $name $chain
    set item_clock [clock_of $item CLK]
    if { $clock ne "" && $item_clock ne $clock } {
      incr changes
      if { $last_kind ne "lockup" } {
        lappend problems "no lockup from $clock to $item_clock before $name"
      }
    }
    if { $last ne "" && [regexp $stage_pattern [$last getName] -> prefix index] && $index == 0 } {
      if { ![regexp $stage_pattern $name -> next_prefix next_index]
           || $next_prefix ne $prefix || $next_index != 1 } {
        lappend problems "first stage [$last getName] is followed by $name"
      }
    }
    set clock $item_clock
    set last $item
    set last_kind flop
    incr length
    set net [[$item findITerm Q] getNet]
  }
  if { $last ne "" && [regexp $stage_pattern [$last getName] -> prefix index] && $index == 0 } {
    lappend problems "ends on the first stage [$last getName]"
  }
  if { $changes != $lockups } {
    lappend problems "$changes clock changes, $lockups lockup latches"
  }
  lappend lengths $length
  result [expr { $problems eq {} }] "scan chain $chain" \
    "$length flops, $lockups lockup latches [lrange $problems 0 2]"
}
set missing [expr { [llength $scan_flops] - [dict size $in_chain] }]
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
result [expr { $missing == 0 && $spread <= 4 }] "scan coverage" \
  "$missing scan flops outside the chains, lengths $lengths"

if { $failures } {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
