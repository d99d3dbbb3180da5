source $::env(FLOW_COMMON)/procs.tcl

# tree roots
# Left to itself, the tree builder also buffers the nets between the clock
# muxes' nand stages, which breaks their matched rise and fall. The trees
# start at the test muxes' outputs and at the clock gates instead.
set roots {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_test_mux_[a-z]+/u_nand_out$} [$inst getName]]
       || [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    lappend roots [[[output_iterm_of $inst] getNet] getName]
  }
}
puts "clock: trees from [llength $roots] nets"

# the tree builder splits -clk_nets at spaces and takes escaped names as they are
set ::env(CTS_ARGS) [concat -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -buf_list [list $::env(CTS_BUF_LIST)] -clk_nets "{[join $roots { }]}"]
