source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

# tree roots
# Left to itself, the tree builder also buffers the nets between the clock
# muxes' nand stages, which breaks their matched rise and fall. The trees
# start behind the test muxes and at the clock gates instead.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    lappend roots [[[output_iterm_of $inst] getNet] getName]
  }
}

# clock mux stages
# The tree builder connects the stages' clock inputs to its buffers, so the
# stages are released here and kept as built again once the tree stands. The
# nets between them stay fixed.
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp $block::clock_stage [$inst getName]] } {
    unset_dont_touch [get_cells [$inst getName]]
  }
}

# root buffers
# The tree builder clones a gate that drives a root, and a clone of a test
# mux's output stage would hang on the nets between the nand stages. A nand
# stage that drives a long net also rises and falls at different speeds,
# which eats the clock's high or low phase. Each test mux output therefore
# drives only the clock mux's next nand stage and a buffer beside it, and
# the clock mux's own flip-flops and inverters hang on a small buffer of
# their own.
# A nand pair cancels its rise and fall only while both stages drive about
# one nand input. With a sg13g2_buf_16 (16 fF) on the second stage, its
# series pull-down fell 40 to 50 ps late at the slow corner, and the clk_core
# root came out with its high phase 80 ps long. The core and sys roots start
# on a sg13g2_buf_2 (2.5 fF) instead, and the trunk adds the drive. On the
# root's uneven edges a sg13g2_buf_8 there lengthened the high phase by
# 15 ps at slow and a sg13g2_buf_4 shortened it by 20 ps, which left the
# partitions' ungated registers or the top's gated ones over the budget.
set root_masters {u_test_mux_core sg13g2_buf_2 u_test_mux_sys sg13g2_buf_2}
set muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp $block::clock_mux_output [$inst getName]] } {
    lappend muxes $inst
  }
}
foreach inst $muxes {
  set net [[output_iterm_of $inst] getNet]
  set loads {}
  set locals {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load_name [[$iterm getInst] getName]
    if { [regexp {^u_clock_mux/u_nand_[a-z]+$} $load_name] } {
      continue
    } elseif { [string match u_clock_mux/* $load_name] } {
      lappend locals $iterm
    } else {
      lappend loads $iterm
    }
  }
  set mux [lindex [split [$inst getName] /] 0]
  set name ${mux}_root
  lassign [$inst getLocation] x y

  # clk_pll has no tree of its own, and an idle root buffer was only load
  if { $loads ne {} || [dict exists $root_masters $mux] } {
    set master [expr { [dict exists $root_masters $mux] ? [dict get $root_masters $mux] : "sg13g2_buf_16" }]
    set buffer [new_inst $master ${name}_buffer [um $x] [um $y]]
    set root [new_net $name]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root
    }
    [input_iterm $buffer A] connect $net
    [input_iterm $buffer X] connect $root
    lappend roots $name
  }
  if { $locals ne {} } {
    set local [new_inst sg13g2_buf_1 ${name}_local_buffer [um $x] [um $y]]
    set local_net [new_net ${name}_local]
    foreach iterm $locals {
      $iterm disconnect
      $iterm connect $local_net
    }
    [input_iterm $local A] connect $net
    [input_iterm $local X] connect $local_net
  }
}

# replica of the clock mux
# In reduced mode clk_core is clk_sys through the clock mux and the core
# test mux, four nand stages in all. The clk_sys tree starts behind four
# like stages, so that the two trees stay matched at every corner. The last
# two form a copy of the core test mux, which takes clk_scan in scan mode as
# the core test mux does, so that the two trees also stay matched in shift
# mode. Its output is clk_sys or clk_scan in either mode, as before.
set mux_sys [[ord::get_db_block] findInst u_test_mux_sys/u_nand_out]
set sys_root [[ord::get_db_block] findNet u_test_mux_sys_root]
set sys_buffer [[ord::get_db_block] findInst u_test_mux_sys_root_buffer]
lassign [$mux_sys getLocation] x y
set tie [new_inst sg13g2_tiehi clock_replica_tie [um $x] [um $y]]
set replica [list $tie]
set tie_net [new_net clock_replica_high]
[input_iterm $tie L_HI] connect $tie_net
set core_func [[ord::get_db_block] findInst u_test_mux_core/u_nand_func]
set core_scan [[ord::get_db_block] findInst u_test_mux_core/u_nand_scan]
set selects [list $tie_net $tie_net [[input_iterm $core_func B] getNet]]
set stage_in [[input_iterm $sys_buffer A] getNet]
[input_iterm $sys_buffer A] disconnect
foreach index {0 1 2} {
  set stage [new_inst sg13g2_nand2_2 clock_replica_$index [um $x] [um $y]]
  [input_iterm $stage A] connect $stage_in
  [input_iterm $stage B] connect [lindex $selects $index]
  set stage_in [new_net clock_replica_n$index]
  [input_iterm $stage Y] connect $stage_in
  lappend replica $stage
}
set scan_stage [new_inst sg13g2_nand2_2 clock_replica_scan [um $x] [um $y]]
[input_iterm $scan_stage A] connect [[input_iterm $core_scan A] getNet]
[input_iterm $scan_stage B] connect [[input_iterm $core_scan B] getNet]
set scan_net [new_net clock_replica_scan_n]
[input_iterm $scan_stage Y] connect $scan_net
lappend replica $scan_stage
set stage [new_inst sg13g2_nand2_2 clock_replica_3 [um $x] [um $y]]
[input_iterm $stage A] connect $stage_in
[input_iterm $stage B] connect $scan_net
set stage_in [new_net clock_replica_n3]
[input_iterm $stage Y] connect $stage_in
lappend replica $stage
[input_iterm $sys_buffer A] connect $stage_in

# regions and trunk layout
source $::env(FLOW_BLOCK)/clock_regions.tcl
source $::env(FLOW_BLOCK)/clock_trunk.tcl
clock_regions::find

# clock mux rows
# Each nand stage's rise and fall follow its load and its input edge, so the
# stages are laid out in chain order in rows beside the clk_pll and clk_sys
# ports. Piled on the clk_pll test mux and legalized, they came out up to
# 40 um apart, the test mux stood 130 um from its port, and the muxes cost
# the clk_core high phase 19 ps at slow. The stages stay firm, so that the
# other cells give way whenever the flow legalizes: placed but not firm, the
# select path's buffer was pushed out of its row by the tree stage's hold
# buffers and lengthened the high phase by 4 ps.
# The rows stand level with the clk_pll port, or lower where the trunk would
# otherwise take a stage of its own between the root and its west node. At
# the port's height it did, and every group came 68 ps later.
set rows_start [expr { [lindex [core_box] 0] + 2.4 }]
lassign [clock_trunk::centre [dict get $clock_regions::regions channel_cross]] - centre_y
lassign [clock_trunk::centre [dict get $clock_regions::regions west_1]] west_x
set rows_y [expr { min([um [[[[ord::get_db_block] findBTerm clk_pll] getBBox] yMin]],
  $centre_y + $clock_trunk::stage_length - 30.0 - ($west_x - $rows_start)) }]
set row_pitch 3.78
set mux_rows {
  0 {u_test_mux_pll/u_nand_func u_test_mux_pll/u_nand_out u_test_mux_pll_root_local_buffer
     u_clock_mux/u_nand_pll u_clock_mux/u_nand_out u_test_mux_core/u_nand_func u_test_mux_core/u_nand_out
     u_test_mux_core_root_buffer}
  -1 {u_test_mux_sys/u_nand_func u_test_mux_sys/u_nand_out u_test_mux_sys_root_local_buffer
      u_clock_mux/u_nand_sys clock_replica_0 clock_replica_1 clock_replica_2 clock_replica_3
      u_test_mux_sys_root_buffer}
  1 {u_test_mux_pll/u_inv_select u_test_mux_pll/u_nand_scan u_test_mux_core/u_inv_select
     u_test_mux_core/u_nand_scan clock_replica_scan clock_replica_tie u_test_mux_sys/u_nand_scan
     u_test_mux_sys/u_inv_select}
}
set firm {}
dict for {offset names} $mux_rows {
  set y [dbu [expr { $rows_y + $offset * $row_pitch }]]
  set x [dbu $rows_start]
  set row ""
  foreach candidate [[ord::get_db_block] getRows] {
    set box [$candidate getBBox]
    if { [$box xMin] <= $x && $x < [$box xMax] && [$box yMin] <= $y && $y < [$box yMax] } {
      set row $candidate
    }
  }
  if { $row eq "" } {
    error "no row at [um $x] [um $y] for the clock mux stages"
  }
  set site [[$row getSite] getWidth]
  set x [expr { [[$row getBBox] xMin] + int(ceil(double($x - [[$row getBBox] xMin]) / $site)) * $site }]
  foreach name $names {
    set inst [[ord::get_db_block] findInst $name]
    if { $inst eq "NULL" } {
      error "no clock mux stage $name"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend firm $inst
    set x [expr { $x + [[$inst getMaster] getWidth] }]
  }
}

# the select path beside them
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_clock_mux/* [$inst getName]] && $inst ni $firm } {
    $inst setLocation [dbu [expr { $rows_start + 10.0 }]] [dbu [expr { $rows_y - 2 * $row_pitch }]]
  }
}

# region trees
set tree_nets {}
foreach root $roots {
  lappend tree_nets {*}[clock_regions::split_root $root]
}
set ::clock_region_split $clock_regions::split
set roots $tree_nets

# trunks of clk_core and clk_sys, side by side
clock_trunk::build u_test_mux_core_root 0.0
clock_trunk::build u_test_mux_sys_root 8.0

# global_connect skips cells that are dont_touch
# The flow clones every clock inverter beside each of its loads ahead of the
# tree builder, which took the trunk's inverter pairs apart, so the trunk,
# the partitions' pin drivers and the pairs behind clock gates are kept as
# built until the trees stand (clock.tcl).
global_connect
foreach inst $replica {
  $inst setDoNotTouch 1
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ([regexp $block::clock_pair $name] || [regexp {_drive(_first)?$} $name])
       && [string match sg13g2_inv* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
  }
}
detailed_placement
puts "clock: trees from [llength $roots] nets, [llength $muxes] behind root buffers"

# the tree builder splits -clk_nets at spaces and takes escaped names as they are
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list [list $::env(CTS_BUF_LIST)] -clk_nets "{[join $roots { }]}"]
