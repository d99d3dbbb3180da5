# The top's antenna pass, after the ECO
# On the route 7 top, the ECO's second pass, whose three rounds of diodes
# this pass now follows in the ECO's one pass, left one gate over its antenna
# ratio in its first trial (fanout15152/A, a sg13g2_buf_2: Metal2 cumulative
# ratio 254 against 200, with a diode beside it from each round). A diode
# there does not help, so the gate takes the smallest cell of its kind whose
# input has gate area enough for the ratio, with 10% in hand, or, where its
# kind has no such size, a buffer with that gate area drives it, and eco.tcl
# routes its nets again and runs its rounds of diodes after it. No timing is
# read here: the parasitics are the route stage's; a larger input of the
# same function only loads its driver a little more, and the closing pass
# times and repairs the paths through a new buffer.
source $::env(FLOW_BLOCK)/eco_grt.tcl

set report [file rootname $::env(ECO_OUT)]_antennas_before.log
check_antennas -report_file $report

# Pins with a rule over its limit, from the checker's report. A pin line
# reads "Pin: INSTANCE/PIN (MASTER)"; the lines below it up to the next pin
# or net give each layer's ratios against their limits.
set over [dict create]
set pin ""
set file [open $report]
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*Net:} $line] } {
    set pin ""
  } elseif { [regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] } {
  } elseif { $pin ne "" && [regexp {^\s*(Partial|Cumulative) \S+ ?\S* ratio:\s+([0-9.]+)} $line -> kind ratio] } {
    set last $ratio
  } elseif { $pin ne "" && [regexp {Required ratio:\s+([0-9.]+) \(.*\) \(VIOLATED\)} $line -> limit] } {
    set before [expr { [dict exists $over $pin] ? [dict get $over $pin] : 0 }]
    dict set over $pin [expr { max($before, $last / $limit) }]
  }
}
close $file
puts "eco: [dict size $over] gate pins over an antenna ratio"

# Each cell pin's gate area, from the kit's cell LEF, which odb's Tcl
# interface does not give out.
set gate_areas [dict create]
set file [open $::env(SC_LEF)]
set macro ""
set lef_pin ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^MACRO\s+(\S+)} $line -> macro] } {
    set lef_pin ""
  } elseif { [regexp {^\s+PIN\s+(\S+)} $line -> lef_pin] } {
  } elseif { $lef_pin ne "" && [regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] } {
    dict set gate_areas $macro/$lef_pin [expr { max($area, [dict exists $gate_areas $macro/$lef_pin] ? [dict get $gate_areas $macro/$lef_pin] : 0) }]
  }
}
close $file
proc gate_area { master pin } {
  set key [$master getName]/$pin
  return [expr { [dict exists $::gate_areas $key] ? [dict get $::gate_areas $key] : 0 }]
}

set block [ord::get_db_block]
set ::eco_antenna_buffers 0
dict for {pin factor} $over {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
  set pin_name [string range $pin [expr { $slash + 1 }] end]
  set master [$inst getMaster]
  if { ![regexp {^(.*_)([0-9]+)$} [$master getName] -> base size] } {
    error "eco: [$master getName] has no sizes"
  }
  set need [expr { [gate_area $master $pin_name] * $factor * 1.1 }]
  set chosen ""
  foreach candidate [[ord::get_db] getLibs] {
    foreach other [$candidate getMasters] {
      if { [regexp "^[string map {. \\.} $base](\[0-9\]+)\$" [$other getName] -> other_size] &&
           $other_size > $size && [gate_area $other $pin_name] >= $need &&
           ($chosen eq "" || $other_size < $chosen_size) } {
        set chosen [$other getName]
        set chosen_size $other_size
      }
    }
  }
  if { $chosen ne "" } {
    swap_master [$inst getName] $chosen
    continue
  }
  # No size of its kind has the area (delay cells and scan flops have one
  # gate size for each input): a buffer beside the gate takes the net, and the
  # gate keeps only the buffer's short output net.
  set buffer ""
  foreach drive {1 2 4 8 16} {
    set other [[ord::get_db] findMaster sg13g2_buf_$drive]
    if { [gate_area $other A] >= $need } {
      set buffer sg13g2_buf_$drive
      break
    }
  }
  if { $buffer eq "" } {
    error "eco: no buffer has the gate area for $pin"
  }
  set name eco_antenna_buffer_$::eco_antenna_buffers
  incr ::eco_antenna_buffers
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list [um $x] [um $y]] \
    -buffer_name $name -net_name ${name}_net
  puts "eco: $buffer in front of $pin"
}
