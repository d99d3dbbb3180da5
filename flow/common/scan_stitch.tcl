source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

set block [ord::get_db_block]
set stage_pattern [string map [list NAME $block::synchronizer_register] {^(.*[/.])NAME\\?\[([0-9]+)\\?\]}]

# scan elements
# a synchronizer's stages stay together and in order, so that its first stage
# drives only its second and no chain ends on a first stage
set groups {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdfrbp* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [regexp $stage_pattern $name -> prefix stage] } {
    dict lappend groups $prefix [list $stage $inst]
  } else {
    dict lappend groups $name [list 0 $inst]
  }
}

set elements {}
set synchronizers 0
dict for {key members} $groups {
  set flops {}
  foreach member [lsort -integer -index 0 $members] {
    lappend flops [lindex $member 1]
  }
  if { [llength $flops] > 1 } {
    incr synchronizers
  }
  set first [lindex $flops 0]
  set domain [clock_domain [input_iterm $first CLK]]
  if { $domain eq "" } {
    error "no clock found for [$first getName]"
  }
  foreach flop $flops {
    if { [clock_domain [input_iterm $flop CLK]] ne $domain } {
      error "synchronizer stages of $key are on different clocks"
    }
  }
  lassign [$first getLocation] x y
  lappend elements [list $domain [um $x] [um $y] $flops]
}

# order
# Each domain is walked in a serpentine of horizontal stripes from the
# north-west, and the domains follow each other by name. The stripe height
# balances the walk along a stripe against the steps between flops.
proc serpentine { elements } {
  set xs [lmap element $elements { lindex $element 1 }]
  set ys [lmap element $elements { lindex $element 2 }]
  set width [expr { max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set stripe [expr { max(3.78, sqrt(3.0 * $width * $height / [llength $elements])) }]
  set top [tcl::mathfunc::max {*}$ys]
  set keyed {}
  foreach element $elements {
    lassign $element domain x y
    set row [expr { int(($top - $y) / $stripe) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend keyed [list $row $along $element]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

set by_domain {}
foreach element $elements {
  dict lappend by_domain [lindex $element 0] $element
}
# A level may name its domains' order, so that its chains begin and end on
# the trees that its port registers share.
set domains [lsort [dict keys $by_domain]]
if { [info exists block::scan_domain_order] } {
  foreach domain $domains {
    if { $domain ni $block::scan_domain_order } {
      error "scan domain $domain is missing from block::scan_domain_order"
    }
  }
  set domains [lmap domain $block::scan_domain_order { expr { $domain in $domains ? $domain : [continue] } }]
}
set order {}
foreach domain $domains {
  lappend order {*}[serpentine [dict get $by_domain $domain]]
}

# chains of nearly equal length, cut between elements
set total 0
foreach element $order {
  incr total [llength [lindex $element 3]]
}
set chain_count [llength $block::scan_ports]
set target [expr { int(ceil(double($total) / $chain_count)) }]
set chains {}
set chain {}
set length 0
foreach element $order {
  set size [llength [lindex $element 3]]
  if { $length > 0 && $length + $size / 2.0 > $target && [llength $chains] < $chain_count - 1 } {
    lappend chains $chain
    set chain {}
    set length 0
  }
  lappend chain $element
  incr length $size
}
lappend chains $chain

# stitching
proc q_net { flop } {
  set iterm [input_iterm $flop Q]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [new_net "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# port buffers
# Every scan port meets exactly one buffer. buffer_ports skips the scan ports,
# because scan_in has no load and scan_out a constant driver until the chains
# are stitched, and at the top because they are under case analysis.
set ::port_buffer sg13g2_buf_2

proc port_location { bterm } {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc is_buffer { inst } {
  return [string match sg13g2_buf* [[$inst getMaster] getName]]
}

# the net behind the input buffer of a port
proc input_buffer { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    return [[input_iterm [[lindex $loads 0] getInst] X] getNet]
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [new_inst $::port_buffer ${base}_buffer {*}[port_location $bterm]]
  set buffered [new_net ${base}_buffer_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [input_iterm $buffer A] connect $net
  [input_iterm $buffer X] connect $buffered
  return $buffered
}

# the input pin of the buffer that drives a port
proc output_buffer { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  set driver [output_iterm $net]
  if { $driver ne "" && [is_buffer [$driver getInst]]
       && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1 } {
    return [input_iterm [$driver getInst] A]
  }
  set base [string map {[ _ ] {}} $name]
  set buffer [new_inst $::port_buffer ${base}_buffer {*}[port_location $bterm]]
  set buffered [new_net ${base}_buffer_net]
  $bterm disconnect
  $bterm connect $buffered
  [input_iterm $buffer X] connect $buffered
  [input_iterm $buffer A] connect $net
  return [input_iterm $buffer A]
}

# the RTL ties scan_out low until the chain replaces that constant
proc chain_output { name net } {
  set sink [output_buffer $name]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if { $old ne "NULL" && $old ne $net && [llength [$old getITerms]] <= 1 && [$old getBTerms] eq {} } {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set chain [lindex $chains $index]
  lassign [lindex $block::scan_ports $index] scan_in scan_out
  set net [input_buffer $scan_in]
  set domain ""
  set previous ""
  set position 0
  foreach element $chain {
    lassign $element element_domain x y flops
    if { $previous ne "" && $element_domain ne $domain } {
      # lockup latch, open while the launching clock is low
      set name "scan_lockup_${index}_$lockups"
      set latch [new_inst sg13g2_dllrq_1 $name $x $y]
      set tie [new_inst sg13g2_tiehi ${name}_tie $x $y]
      set tie_net [new_net ${name}_tie_net]
      [input_iterm $tie L_HI] connect $tie_net
      [input_iterm $latch RESET_B] connect $tie_net
      [input_iterm $latch GATE_N] connect [[input_iterm $previous CLK] getNet]
      [input_iterm $latch D] connect $net
      set net [new_net ${name}_net]
      [input_iterm $latch Q] connect $net
      puts $report "$index $position $name lockup $domain"
      incr position
      incr lockups
    }
    set domain $element_domain
    foreach flop $flops {
      [input_iterm $flop SCD] connect $net
      set net [q_net $flop]
      set previous $flop
      puts $report "$index $position [$flop getName] $domain"
      incr position
    }
  }
  chain_output $scan_out $net
  puts "scan: chain $index has $position elements"
}
close $report
puts "scan: $total flops in [llength $chains] chains, $synchronizers synchronizers, $lockups lockup latches"

# scan ports outside this level's own chains, such as a partition's at the top
set scan_buses [lsort -unique [lmap name [concat {*}$block::scan_ports] { regsub {\[[0-9]+\]$} $name {} }]]
set scan_inputs {}
foreach name [port_names $scan_buses] {
  if { [[$block findBTerm $name] getIoType] eq "INPUT" } {
    input_buffer $name
    lappend scan_inputs $name
  } else {
    output_buffer $name
  }
}

# scan enable tree and scan inputs
# The flow's constraints hold the enable and at the top the scan inputs low,
# and repair leaves a net under case analysis alone, so these nets are
# buffered here with the analysis lifted.
unset_case_analysis [get_ports [concat $block::scan_enable $scan_inputs]]
estimate_parasitics -placement
repair_design
