source $::env(FLOW_COMMON)/procs.tcl

# macro pin buffers
# Sign-off extraction at the slow corner reads a long net about 1.3 times as
# heavy as the placement estimate, which let bank outputs pass their 64 fF
# limit after routing although repair saw them within it. Repair also judges
# slew at the driver, so a bank enable at the end of 120 um of wire from a
# small gate kept a slew over the bank's 0.595 ns limit. A macro output whose
# estimated load, or a macro input whose estimated slew, is over half its
# limit therefore gets a buffer beside its pin. In the bank read path the
# output buffer costs about what it saves the SRAM's own output stage.
set limit_share 0.5
set buffer_cell sg13g2_buf_4

estimate_parasitics -placement

# a net that a cell without inputs drives, a tie cell, never switches
proc tied { net } {
  set driver [output_iterm $net]
  if { $driver eq "" } {
    return 0
  }
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
  }
  return 1
}

set block [ord::get_db_block]
set buffered {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set sta_net [get_nets -of_objects $pin]
    if { [$iterm isOutputSignal] } {
      set check -max_capacitance
    } elseif { [$iterm isInputSignal] && ![tied $net] } {
      set check -max_slew
    } else {
      continue
    }
    set share 0
    foreach corner $::env(CORNERS) {
      sta::redirect_string_begin
      report_check_types $check -scenes $corner -net $sta_net -digits 4
      set text [sta::redirect_string_end]
      if { [regexp {\n\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $text -> limit value] } {
        set share [expr { max($share, $value / $limit) }]
      }
    }
    if { $share <= $limit_share } {
      continue
    }

    # insert_buffer puts the buffer in the driver's module and numbers its names
    set box [$iterm getBBox]
    set x [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set base [string map {[ _ ] {}} "[lindex [split [$inst getName] /] end]_[[$iterm getMTerm] getName]"]
    if { $check eq "-max_capacitance" } {
      insert_buffer -buffer_cell $buffer_cell -net $sta_net -location [list $x $y] \
        -buffer_name ${base}_buffer -net_name ${base}_buffer_net
    } else {
      insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] -location [list $x $y] \
        -buffer_name ${base}_buffer -net_name ${base}_buffer_net
    }
    lappend buffered [get_full_name $pin]
  }
}
puts "macro pins: [llength $buffered] buffered"
foreach name $buffered {
  puts "macro pins: buffered $name"
}
