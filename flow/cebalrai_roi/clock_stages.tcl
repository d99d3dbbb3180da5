source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

# clock mux stages
# Placement repair cloned the core test mux's output stage and buffered the
# nets between nand stages, which breaks their matched rise and fall and
# leaves part of the core on a clone that the tree builder does not know.
# The stages and the nets between nand stages are kept as built from here on,
# the stages themselves except while the tree builder connects them. The test
# muxes' outputs stay free, because the trees start there, and so do the
# inverted clocks of the select path, which the chains also use.
set block [ord::get_db_block]
set stages {}
foreach inst [$block getInsts] {
  if { [regexp $block::clock_stage [$inst getName]] } {
    lappend stages $inst
  }
}
foreach inst $stages {
  $inst setDoNotTouch 1
  set name [$inst getName]
  if { [string match */u_nand_* $name] && ![regexp $block::clock_mux_output $name] } {
    [[output_iterm_of $inst] getNet] setDoNotTouch 1
  }
}
puts "clock: [llength $stages] mux stages kept as built"
