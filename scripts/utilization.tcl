# the partition is judged as placed and repaired, before the clock tree and hold buffers
set results build/%s/results/ihp-sg13g2/%s/base/%s.odb
set sector_odb [expr {[info exists ::env(SECTOR_ODB)] ? $::env(SECTOR_ODB) : [format $results roi_sector roi_sector 3_place]}]
set top_odb [expr {[info exists ::env(TOP_ODB)] ? $::env(TOP_ODB) : [format $results cebalrai_roi cebalrai_roi 6_final]}]

# Partitions are held at 53% within 2 points, as in the floorplan check of CI.
# A larger miss means that the partition's core must be derived again.
set target_utilization 53.0
set utilization_tolerance 2.0
set channel_limit 60.0

set failures 0
proc judge {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "utilization: FAIL ($failures)"
    exit 1
  }
  puts "utilization: PASS"
  exit 0
}

proc load {path} {
  set db [odb::dbDatabase_create]
  if {![file isfile $path] || [catch {odb::read_db $db $path} result] || $result eq "NULL" || [$db getChip] eq "NULL"} {
    return NULL
  }
  return [[$db getChip] getBlock]
}

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# partition
set block [load $sector_odb]
if {$block eq "NULL"} {
  judge 0 "utilization roi_sector: missing or unreadable $sector_odb"
} else {
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
      set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set free_area [expr {$core_area - $macro_area}]
  if {$cells == 0 || $free_area <= 0} {
    judge 0 "utilization roi_sector: no placed cells or no free core area in $sector_odb"
  } else {
    set utilization [expr {100.0 * $cell_area / $free_area}]
    judge [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "utilization roi_sector %.1f%% (%d cells, %.0f of %.0f um2 free), target %.0f%% within %.0f points" \
         $utilization $cells $cell_area $free_area $target_utilization $utilization_tolerance]
  }
}

# channels between the partitions in the top's floorplan
set block [load $top_odb]
if {$block eq "NULL"} {
  judge 0 "channels cebalrai_roi: missing or unreadable $top_odb"
  finish
}
set dbu [$block getDbUnitsPerMicron]
foreach index {0 1 2 3} {
  set inst [$block findInst u_sector$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "roi_sector"} {
    judge 0 "channels cebalrai_roi: no roi_sector instance u_sector$index in $top_odb"
    finish
  }
  set box($index) [$inst getBBox]
}

# u_sector0 north-west, u_sector1 north-east, u_sector2 south-west, u_sector3 south-east
foreach {west east} {0 1 2 3} {
  set gap [expr {double([$box($east) xMin] - [$box($west) xMax]) / $dbu}]
  judge [expr {$gap > 0 && $gap <= $channel_limit}] \
    [format "channel u_sector%d to u_sector%d (west to east) %.2f um, limit %.0f um" $west $east $gap $channel_limit]
}
foreach {north south} {0 2 1 3} {
  set gap [expr {double([$box($north) yMin] - [$box($south) yMax]) / $dbu}]
  judge [expr {$gap > 0 && $gap <= $channel_limit}] \
    [format "channel u_sector%d to u_sector%d (north to south) %.2f um, limit %.0f um" $north $south $gap $channel_limit]
}
finish
