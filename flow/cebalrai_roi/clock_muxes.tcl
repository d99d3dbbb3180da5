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
# mux's output stage would hang on the nets between the nand stages. Each test
# mux therefore drives one buffer, which the tree starts from.
set muxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp $block::clock_mux_output [$inst getName]] } {
    lappend muxes $inst
  }
}
foreach inst $muxes {
  set net [[output_iterm_of $inst] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set name [lindex [split [$inst getName] /] 0]_root
  lassign [$inst getLocation] x y
  set buffer [new_inst sg13g2_buf_8 ${name}_buffer [um $x] [um $y]]
  set root [new_net $name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root
  }
  [input_iterm $buffer A] connect $net
  [input_iterm $buffer X] connect $root
  lappend roots $name
}
detailed_placement
puts "clock: trees from [llength $roots] nets, [llength $muxes] behind root buffers"

# the tree builder splits -clk_nets at spaces and takes escaped names as they are
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list [list $::env(CTS_BUF_LIST)] -clk_nets "{[join $roots { }]}"]
