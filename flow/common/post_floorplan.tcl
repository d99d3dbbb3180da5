source $::env(FLOW_COMMON)/procs.tcl

# tie cells
# Nearly every flop has no reset, and the stock repair would give each RESET_B
# a tie cell of its own, a fifth of all cells. The loads of each synthesized
# tie cell are split by name into groups of eight instead, so that the bits of
# one register share a tie cell.
set block [ord::get_db_block]
set added 0
foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if { [$master getName] ni [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]] } {
    continue
  }
  set output [output_iterm_of $tie]
  if { [$output getNet] eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if { $iterm ne $output } {
      lappend loads [list [[$iterm getInst] getName] $iterm]
    }
  }
  set loads [lsort -dictionary -index 0 $loads]
  for { set first 8 } { $first < [llength $loads] } { incr first 8 } {
    set name "[$tie getName]_split_$first"
    set copy [new_cell [$master getName] $name]
    set net [new_net ${name}_net]
    [output_iterm_of $copy] connect $net
    foreach load [lrange $loads $first [expr { $first + 7 }]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    incr added
  }
}
puts "ties: $added tie cells added for fanouts over eight"

# scan flops
source $::env(FLOW_COMMON)/scan_replace.tcl
