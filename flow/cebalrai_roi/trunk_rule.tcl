# Clock trunk nets get a rule of their own before global routing: the layers'
# width, and twice their spacing on Metal3 to Metal5. The global router orders
# nets with a rule ahead of the rest, so a trunk net takes its straight route
# through the channels' crossing before the signal nets fill it. Without the
# rule, the rounds that remove overflow sent the trunk net at the centre of
# the array round the east and north partitions (239 guides, 1,071 fF), and
# the north partitions' clk_sys pins arrived at 7.17 ns at slow, where hold
# repair then began at -3.847 ns (run record cebalrai_roi cts 4). The wider
# spacing also lowers the trunk's coupling, as the plan's clock distribution
# asks. Metal2 keeps its own spacing: with twice that, 37 of the 122 markers
# of detailed routing's tenth iteration were shorts and spacing faults on
# Metal2 between trunk nets and signal nets (run record cebalrai_roi route
# tail 2). The rule stays on
# the nets through the ECO's incremental routes.
set block [ord::get_db_block]
if { [$block findNonDefaultRule clock_trunk] eq "NULL" } {
  create_ndr -name clock_trunk -width {Metal2:Metal5 *1} -spacing {Metal2 *1 Metal3:Metal5 *2}
}
set rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
  if { [string match *_trunk_*_net [$net getName]] } {
    $net setNonDefaultRule $rule
    incr trunk_nets
  }
}
if { $trunk_nets == 0 } {
  error "trunk_rule: no clock trunk nets (*_trunk_*_net) found"
}
puts "trunk_rule: clock_trunk rule on $trunk_nets trunk nets"
