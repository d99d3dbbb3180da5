# clock regions
# The partitions fill the core but for the north, west and east strips and the
# channels between them, and the top's registers sit in those. A tree built
# over the whole core puts its branch points among the partitions, and the
# router then takes their wires round them: on the first trees some clock nets
# came out three times their estimated length, with up to 2 ns of skew that
# the tree builder never saw. So each tree root's sinks are split by region,
# the regions being rectangles free of partitions, and each region gets a tree
# of its own from a buffer near its sinks. The region buffers hang on the root
# net, which reaches each of them without crossing a partition, and their
# arrivals are matched once the trees stand (clock.tcl).
namespace eval clock_regions {
  variable regions {}
  variable split {}
  variable targets {}
}
source $::env(FLOW_BLOCK)/sector_latency.tcl
# matching stages are buffers, which scale between corners as the trees do
set ::clock_delay_cells {sg13g2_buf_2 sg13g2_buf_16}
# The tree stage matches with pairs of sg13g2_inv_2 instead. Each buffer
# stage rises and falls apart by an amount that depends on its wire: on the
# placed top a sg13g2_buf_1 chain shortened the high phase by 2 to 3 ps a
# stage, a sg13g2_buf_2 lengthens it by about 4 ps, and a west strip group
# takes 25 to 30 stages. The two inverters of a pair see the same load and
# cancel to well under 1 ps.
set ::clock_stage_cell sg13g2_inv_2

# name and box of each region, from the partitions' places
# The north strip is cut into four tiles along its length and each side
# strip into three, so that no region tree spans more than about 830 um.
proc clock_regions::find { } {
  variable regions
  lassign [core_box] cx0 cy0 cx1 cy1
  foreach {name column row orientation} $block::sectors {
    lassign [box_um [[[ord::get_db_block] findInst $name] getBBox]] x0 y0 x1 y1
    dict set boxes $column,$row [list $x0 $y0 $x1 $y1]
  }
  lassign [dict get $boxes west,north] wn_x0 wn_y0 wn_x1 wn_y1
  lassign [dict get $boxes east,south] es_x0 es_y0 es_x1 es_y1
  lassign [dict get $boxes west,south] ws_x0 ws_y0 ws_x1 ws_y1
  set regions {}
  set step [expr { ($cx1 - $cx0) / 4 }]
  for { set index 0 } { $index < 4 } { incr index } {
    dict set regions north_$index [list [expr { $cx0 + $index * $step }] $wn_y1 [expr { $cx0 + ($index + 1) * $step }] $cy1]
  }
  set step [expr { ($wn_y1 - $cy0) / 3 }]
  for { set index 0 } { $index < 3 } { incr index } {
    set y0 [expr { $cy0 + $index * $step }]
    set y1 [expr { $cy0 + ($index + 1) * $step }]
    dict set regions west_$index [list $cx0 $y0 $wn_x0 $y1]
    dict set regions east_$index [list $es_x1 $y0 $cx1 $y1]
  }
  dict set regions channel_west [list $wn_x0 $ws_y1 $wn_x1 $wn_y0]
  dict set regions channel_east [list $es_x0 $ws_y1 $es_x1 $wn_y0]
  dict set regions channel_north [list $wn_x1 $wn_y0 $es_x0 $wn_y1]
  dict set regions channel_south [list $wn_x1 $cy0 $es_x0 $ws_y1]
  dict set regions channel_cross [list $wn_x1 $ws_y1 $es_x0 $wn_y0]
  return $regions
}

proc clock_regions::point_region { x y } {
  variable regions
  dict for {name box} $regions {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 - 1 && $x <= $x1 + 1 && $y >= $y0 - 1 && $y <= $y1 + 1 } {
      return $name
    }
  }
  return ""
}

# a cell by its place, a partition by the pin's place on its edge
proc clock_regions::load_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# Splits a root net's loads by region. The region nets are returned for the
# tree builder; a root whose loads lie in one region keeps its net. Each macro
# (a partition or an SRAM) gets a net and buffer of its own, which the tree
# builder leaves alone, so that its clock pins can be timed apart: a
# partition's pins must come earlier than the top's registers by the
# partition's own insertion. The clock gates of a region get a tree of their
# own too, since a gate and its tree make its registers 0.5 to 1.5 ns later
# than a region tree's leaves.
proc clock_regions::split_root { net_name } {
  variable split
  set net [[ord::get_db_block] findNet $net_name]
  set groups [dict create]
  set macros {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [load_point $iterm] x y
    set region [point_region $x $y]
    if { $region eq "" } {
      error "clock load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at $x $y lies in no region"
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      set group [string map {/ _} [$inst getName]]
      lappend macros $group
      dict set group_region $group $region
      dict lappend groups $group $iterm
    } elseif { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
      dict set group_region ${region}_gates $region
      dict lappend groups ${region}_gates $iterm
    } else {
      dict set group_region $region $region
      dict lappend groups $region $iterm
    }
  }
  if { [dict size $groups] < 2 } {
    return [list $net_name]
  }
  # A clock gate whose regions hang straight on its output drove 90 fF there
  # and shortened the high phase by 85 ps at slow, three times what it does
  # on a short net. It drives one inverter pair beside it instead, whose
  # sg13g2_inv_1 into a sg13g2_inv_8 rises late on the clock's falling edge
  # and gives back 15 ps of the high phase at slow and 6 ps at fast. The gate
  # itself takes 26 ps and 13 ps. Behind a sg13g2_buf_8, which gave back
  # 5 ps, the gated groups came out up to 59 ps short at slow.
  set source $net
  set driver [output_iterm $net]
  if { $driver ne "" && [string match sg13g2_*lgcp* [[[$driver getInst] getMaster] getName]] } {
    lassign [[$driver getInst] getLocation] gate_x gate_y
    set first [new_inst sg13g2_inv_1 ${net_name}_drive_first [um $gate_x] [um $gate_y]]
    set drive [new_inst sg13g2_inv_8 ${net_name}_drive [um $gate_x] [um $gate_y]]
    set inner [new_net ${net_name}_drive_inner]
    set source [new_net ${net_name}_driven]
    [input_iterm $first A] connect $net
    [output_iterm_of $first] connect $inner
    [input_iterm $drive A] connect $inner
    [output_iterm_of $drive] connect $source
  }
  set nets {}
  set partitions {}
  foreach group $macros {
    if { [[[[lindex [dict get $groups $group] 0] getInst] getMaster] getName] eq $block::sector } {
      lappend partitions $group
    }
  }
  dict for {group iterms} $groups {
    set region [dict get $group_region $group]
    # the buffer stands at the loads' centre, inside the region
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [load_point $iterm] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    lassign [dict get $clock_regions::regions $region] x0 y0 x1 y1
    set x [expr { min(max($sx / [llength $iterms], $x0 + 5), $x1 - 10) }]
    set y [expr { min(max($sy / [llength $iterms], $y0 + 5), $y1 - 10) }]
    set name ${net_name}_$group
    # A partition pin is driven by a sg13g2_inv_8 and a sg13g2_inv_16
    # instead of a sg13g2_buf_8. The inverter drives the pin's 140 fF, which
    # shortens the high phase by about 8 ps at slow and 2 ps at fast. The
    # partition's own tree lengthens it by up to 54 ps at its ungated
    # registers and shortens it by up to 21 ps at its gated ones, so the
    # pin must arrive with its high phase about 17 ps short.
    if { $group in $partitions } {
      set first [new_inst sg13g2_inv_8 ${name}_buffer_first $x $y]
      set buffer [new_inst sg13g2_inv_16 ${name}_buffer $x $y]
      set inner [new_net ${name}_buffer_inner]
      [output_iterm_of $first] connect $inner
      [input_iterm $buffer A] connect $inner
      set input [input_iterm $first A]
    } else {
      set buffer [new_inst sg13g2_buf_8 ${name}_buffer $x $y]
      set input [input_iterm $buffer A]
    }
    set region_net [new_net $name]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $region_net
    }
    $input connect $source
    [output_iterm_of $buffer] connect $region_net
    if { $group ni $macros } {
      lappend nets $name
    }
    dict lappend split $net_name $name
    puts [format "clock: %s has %d loads of %s in the %s region, buffered at %.1f %.1f" \
      $net_name [llength $iterms] $group $region $x $y]
  }
  return $nets
}

proc clock_regions::iterm_name { iterm } {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# latest arrival of any clock at a pin, at a corner
proc clock_regions::arrival { iterm corner } {
  sta::find_timing 1
  set pin [get_pins [iterm_name $iterm]]
  set latest {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    set tag [$path tag]
    if { [lindex $tag 1] eq $corner && [lindex $tag 4] eq "^" && [string match "*(clock prop)*" $tag] } {
      set value [expr { [$path arrival] * 1e9 }]
      if { $latest eq {} || $value > $latest } {
        set latest $value
      }
    }
  }
  $paths finish
  if { $latest ne {} } {
    set latest [expr { $latest + [inner_latency $iterm $corner] }]
  }
  return $latest
}

# a partition's clock pin stands for its registers, which its own tree
# reaches later by its mean insertion
proc clock_regions::inner_latency { iterm corner } {
  if { [[[$iterm getInst] getMaster] getName] ne $block::sector } {
    return 0.0
  }
  set pin [[$iterm getMTerm] getName]
  if { ![dict exists $block::sector_latency $corner $pin] } {
    error "no insertion of $block::sector/$pin at the $corner corner"
  }
  return [dict get $block::sector_latency $corner $pin]
}

# the sinks below a net, through the tree's buffers, delay cells and
# inverters; a clock gate counts as a sink unless the gates are looked
# through, and a macro's pin counts as one
proc clock_regions::sinks { net { through_gates 0 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    # an antenna diode is no sink: one on each partition clock net halved
    # the partition's insertion in the mean and made its pins 0.9 ns late
    if { [string match sg13g2_antenna* [$master getName]] } {
      continue
    }
    if { $through_gates && [string match sg13g2_*lgcp* [$master getName]] } {
      if { [$iterm getMTerm] ne [[input_iterm $inst CLK] getMTerm] } {
        continue
      }
      set out [[output_iterm_of $inst] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[sinks $out 1]
      }
      continue
    }
    if { [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      set out [[output_iterm_of $inst] getNet]
      if { $out ne "NULL" } {
        lappend found {*}[sinks $out $through_gates]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# a gates group stands for the registers behind its gates
proc clock_regions::mean_arrival { net_name corner } {
  set net [[ord::get_db_block] findNet $net_name]
  set total 0.0
  set count 0
  foreach iterm [sinks $net [string match *_gates $net_name]] {
    set value [arrival $iterm $corner]
    if { $value ne {} } {
      set total [expr { $total + $value }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [expr { $total / $count }]
}

# a partition's mean insertion of the clock that a root carries
proc clock_regions::root_latency { root } {
  set pin [expr { [string match u_test_mux_sys_* $root] ? "clk_sys" : "clk_core" }]
  return [dict get $block::sector_latency slow $pin]
}

# Each group's buffer gets matching stages ahead of it until its sinks' mean
# arrival at the slow corner comes within the tolerance of the target. The
# regions behind a clock gate are matched among themselves first. clk_core
# and clk_sys then share one target, the latest group's of all their roots,
# since their registers talk in both rate modes. Every group is measured in
# one timing update a round, because a design of this size takes seconds
# for each.
proc clock_regions::balance { { tolerance 0.04 } } {
  variable split
  variable targets
  set own_targets {u_test_mux_cfg_root u_test_mux_ro_root}

  set matched {}
  foreach root [dict keys $split] {
    if { ![string match u_test_mux_* $root] } {
      set means [lmap net [dict get $split $root] { mean_arrival $net slow }]
      set latest [tcl::mathfunc::max {*}[lmap mean $means { expr { $mean eq {} ? 0.0 : $mean } }]]
      foreach net [dict get $split $root] {
        dict set matched $net $latest
      }
    }
  }
  match_rounds $matched $tolerance

  # The partitions' clk_core and clk_sys pins are to arrive together, as the
  # partition was closed with them, and every top group is to match the
  # partitions' registers of its own clock. The common reference is that of
  # the pins, and each group's target is the reference plus its clock's
  # insertion inside the partition.
  set reference 0.0
  set matched {}
  dict for {root nets} $split {
    if { ![string match u_test_mux_* $root] } {
      continue
    }
    set latest 0.0
    foreach net $nets {
      set mean [mean_arrival $net slow]
      if { $mean ne {} } {
        set latest [expr { max($latest, $mean) }]
        if { $root ni $own_targets } {
          set reference [expr { max($reference, $mean - [root_latency $root]) }]
        }
      }
    }
    if { $root in $own_targets } {
      dict set targets $root $latest
    }
  }
  puts [format "clock: clk_core and clk_sys groups matched to partition pins at %.3f ns at slow" $reference]
  dict for {root nets} $split {
    if { [string match u_test_mux_* $root] } {
      foreach net $nets {
        dict set matched $net [expr { $root in $own_targets ? [dict get $targets $root] : $reference + [root_latency $root] }]
      }
    }
  }
  match_rounds $matched $tolerance
}

# stages by the nominal delay of one, then measured again, three rounds;
# all groups are measured before any is changed, and stages are taken out
# after all are put in, because the resizer stops on an edit made through
# the database alone before the parasitics are estimated again
proc clock_regions::match_rounds { targets tolerance } {
  set step 0.085
  set first {}
  set added {}
  dict for {net target} $targets {
    dict set added $net 0
  }
  for { set round 0 } { $round < 3 } { incr round } {
    set gaps {}
    dict for {net target} $targets {
      set mean [mean_arrival $net slow]
      if { $mean eq {} } {
        continue
      }
      if { ![dict exists $first $net] } {
        dict set first $net $mean
      }
      dict set gaps $net [expr { $target - $mean }]
    }

    # The four partitions of a root are reached through the same cells and
    # equal wire, so they take the same stages, by their mean gap. Matched
    # one by one, they ended 4 and 5 stages deep and their pins 90 ps apart.
    set partition_gaps {}
    dict for {net gap} $gaps {
      if { [regexp {^(.*)_u_sector[0-9]+$} $net -> root] } {
        dict lappend partition_gaps $root $gap
      }
    }
    dict for {net gap} $gaps {
      if { [regexp {^(.*)_u_sector[0-9]+$} $net -> root] } {
        set values [dict get $partition_gaps $root]
        dict set gaps $net [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      }
    }
    set removals {}
    dict for {net gap} $gaps {
      set buffer [[ord::get_db_block] findInst ${net}_buffer]
      set count [dict get $added $net]
      if { $gap > $tolerance } {
        set stages [expr { max(1, int(round($gap / $step))) }]
        for { set index 0 } { $index < $stages } { incr index } {
          insert_region_delay $buffer ${net}_delay_$count 0
          incr count
        }
      } elseif { -$gap > $tolerance && $count > 0 } {
        set stages [expr { min($count, max(1, int(round(-$gap / $step)))) }]
        lappend removals $buffer $stages
        incr count -$stages
      }
      dict set added $net $count
    }
    foreach {buffer stages} $removals {
      for { set index 0 } { $index < $stages } { incr index } {
        remove_region_delay $buffer 0
      }
    }

    # The stages are legalized before they are measured. Left where they
    # were put in, they came out 0.25 to 0.35 ns faster than after the
    # legalizer had spread the longest chains up to 55 um, which left the
    # west strip groups and the readout SRAMs the latest of all.
    detailed_placement
    estimate_parasitics -placement
  }
  dict for {net target} $targets {
    if { [dict exists $first $net] } {
      puts [format "clock: %s sinks' mean arrival %.3f ns, then %.3f after %d stages, against %.3f at slow" \
        $net [dict get $first $net] [mean_arrival $net slow] [dict get $added $net] $target]
    }
  }
}

# a group's own input cell, the first inverter of a partition's pair
proc clock_regions::entry { buffer } {
  set driver [output_iterm [[input_iterm $buffer A] getNet]]
  if { $driver ne "" && [[$driver getInst] getName] eq "[$buffer getName]_first" } {
    return [$driver getInst]
  }
  return $buffer
}

# the far end of a group's chain of stages, or its entry when it has none
proc clock_regions::chain_top { buffer } {
  regsub {_buffer$} [$buffer getName] _delay_ prefix
  set top [entry $buffer]
  while { 1 } {
    set driver [output_iterm [[input_iterm $top A] getNet]]
    if { $driver eq "" || [string first $prefix [[$driver getInst] getName]] != 0 } {
      return $top
    }
    set top [$driver getInst]
  }
}

# Stages stand in rows of eight beside their group buffer, since a pile of
# them at one point was legalized up to 280 um away. A new stage goes in at
# the far end of the chain.
# A partition's stages stand in a column along the channel instead, clk_sys's
# upwards from its buffer and clk_core's downwards, since the two pins stand
# 4.2 um apart and rows of both partitions' stages overlapped in the 60 um
# channel.
proc clock_regions::insert_region_delay { buffer name { estimate 1 } } {
  set iterm [input_iterm [chain_top $buffer] A]
  set source [$iterm getNet]
  lassign [$buffer getLocation] x y
  if { [regexp {_u_sector[0-9]+_delay_([0-9]+)$} $name -> index] } {
    set direction [expr { [string match u_test_mux_sys_* $name] ? 1 : -1 }]
    set y [expr { $y + [dbu [expr { $direction * ($index + 1) * 3.78 }]] }]
  } elseif { [regexp {_delay_([0-9]+)$} $name -> index] } {
    set x [expr { $x + [dbu [expr { ($index % 8) * 4.8 }]] }]
    set row [expr { $index / 8 }]
    set y [expr { $y + [dbu [expr { ($row % 2 ? -1 : 1) * ($row / 2 + 1) * 3.78 }]] }]
  }
  # A partition's pair next to its pin driver starts on a sg13g2_inv_1,
  # which rises late on the clock's falling edge into the sg13g2_inv_2 and
  # lengthens the high phase by about 7 ps at slow and 2 ps at fast. With
  # the clock mux rows the root's high phase comes out about 6 ps short, and
  # the pins would otherwise sit 1 ps inside the low end of their window.
  set first_cell $::clock_stage_cell
  if { [regexp {_u_sector[0-9]+_delay_0$} $name] } {
    set first_cell sg13g2_inv_1
  }
  set first [new_inst $first_cell ${name}_first [um $x] [um $y]]
  set second [new_inst $::clock_stage_cell $name [um $x] [um $y]]
  set inner [new_net ${name}_inner]
  set out [new_net ${name}_net]
  [input_iterm $first A] connect $source
  [output_iterm_of $first] connect $inner
  [input_iterm $second A] connect $inner
  [output_iterm_of $second] connect $out
  $iterm disconnect
  $iterm connect $out
  if { $estimate } {
    estimate_parasitics -placement
  }
}

proc clock_regions::remove_region_delay { buffer { estimate 1 } } {
  set first [chain_top $buffer]
  if { $first eq [entry $buffer] } {
    return
  }
  set source [[input_iterm $first A] getNet]
  set inner [[output_iterm_of $first] getNet]
  set second [[lindex [lmap iterm [$inner getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }] 0] getInst]
  set out [[output_iterm_of $second] getNet]
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $source
    }
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $inner
  odb::dbNet_destroy $out
  if { $estimate } {
    estimate_parasitics -placement
  }
}

# change of a clock's high phase at a pin from its waveform, in ps, at the
# slow corner, or {} where both edges do not arrive
proc clock_regions::phase_change { pin clock } {
  sta::find_timing 1
  set times {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while { [$paths has_next] } {
      set path [$paths next]
      set tag [$path tag]
      if { [lindex $tag 1] ne "slow" || [lindex $tag 3] ne $clock || ![string match "*(clock prop)*" $tag] } {
        continue
      }
      set edge [lindex $tag 4]
      set time [$path arrival]
      if { ![dict exists $times $edge] || $time > [dict get $times $edge] } {
        dict set times $edge $time
      }
    }
    $paths finish
  }
  if { [dict size $times] < 2 } {
    return {}
  }
  set waveform [sta::find_clock $clock]
  return [expr { ([dict get $times v] - [dict get $times ^] - ([$waveform time fall] - [$waveform time rise])) * 1e12 }]
}

# Each sg13g2_inv_2 pair of a group's matching chain shortens the high phase
# by about 1 ps at slow, more where the second inverter drives the wire to
# the next row of stages: on the route 12 top the 27 pairs ahead of
# u_test_mux_core_root_west_1_buffer took 26 ps of it at the tree stage and
# routing another 13 ps, which left that group 2.2 ps over the 47 ps budget
# at sign-off. A pair whose first inverter is a sg13g2_inv_1 rises late on
# the clock's falling edge and gives back about 7 ps at slow and 2 ps at
# fast. So a group whose estimated change is beyond the allowance takes such
# pairs, the ones next to its buffer first, since the ECO's matching adds and
# removes pairs at the far end of the chain. The change is taken from the
# core root, which itself reads about 4 ps short of the clk_pll port, and the
# allowance of 20 ps leaves room for what routing takes.
proc clock_regions::trim_duty { clock { allowance 20.0 } { gain 7.0 } } {
  set block [ord::get_db_block]
  set trimmed 0
  set measured 0
  foreach inst [$block getInsts] {
    # a partition's pin driver has a window of its own and its own first pair
    if { ![regexp {^(u_test_mux_[a-z]+_root_.*)_buffer$} [$inst getName] -> net_name]
         || [regexp {_u_sector[0-9]+$} $net_name] } {
      continue
    }
    set pin [get_pins [$inst getName]/[[[output_iterm_of $inst] getMTerm] getName]]
    set change [phase_change $pin $clock]
    if { $change eq {} } {
      continue
    }
    incr measured
    if { $change >= -$allowance } {
      continue
    }
    set wanted [expr { int(ceil((-$allowance - $change) / $gain)) }]
    set count 0
    for { set index 0 } { $count < $wanted } { incr index } {
      set first [$block findInst ${net_name}_delay_${index}_first]
      if { $first eq "NULL" } {
        break
      }
      if { [[$first getMaster] getName] eq $::clock_stage_cell } {
        set kept [$first isDoNotTouch]
        $first setDoNotTouch 0
        $first swapMaster [[ord::get_db] findMaster sg13g2_inv_1]
        $first setDoNotTouch $kept
        incr count
      }
    }
    incr trimmed $count
    puts [format "clock: %s high phase %.1f ps at slow, %d of %d pairs led by sg13g2_inv_1" \
      [get_full_name $pin] $change $count $wanted]
  }
  if { $measured == 0 } {
    error "clock: no group buffer takes both edges of $clock at the slow corner"
  }
  puts "clock: $measured group buffers measured, $trimmed pairs led by sg13g2_inv_1"
  if { $trimmed } {
    estimate_parasitics -placement
  }
  return $trimmed
}
