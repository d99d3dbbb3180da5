source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

# swapped before the power grid, whose global connection then supplies the
# new flops, and SCD stays open until the chains are stitched after global
# placement
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set block [ord::get_db_block]
set enable_port [$block findBTerm $block::scan_enable]
if { $enable_port eq "NULL" } {
  error "no scan enable port $block::scan_enable"
}
set enable [$enable_port getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $scan_twin $master] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $block::scan_excluded {
    if { [string match $pattern $name] } {
      set excluded 1
    }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}

puts "scan: $swapped flops replaced, [llength $kept] left out"
foreach name $kept {
  puts "scan: left out $name"
}
foreach pattern $block::scan_excluded {
  if { [lsearch -glob $kept $pattern] < 0 } {
    error "scan exclusion $pattern matches no flop"
  }
}
