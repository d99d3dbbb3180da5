set check_name sector_latency
source [file join [file dirname [info script]] flat_design.tcl]

# mean arrival at the register and SRAM clock pins, from the partition's own clock pins
# The top drives each partition clock pin from a sg13g2_inv_16, where the
# sign-off constraints assume a sg13g2_buf_2. With that the mean came out
# 0.35 ns (clk_core) and 0.27 ns (clk_sys) later than the top sees.
set_driving_cell -lib_cell sg13g2_inv_16 -pin Y [get_ports {clk_core clk_sys}]
sta::find_timing 1
set figures {}
foreach clock {clk_core clk_sys} {
  # The top counts the inverter's own delay up to the pin, so the mean is
  # taken from the earliest load on the pin's net. Counted from the port,
  # a sg13g2_buf_8 there added 0.07 ns at slow.
  set origin {}
  foreach pin [get_pins -of_objects [get_nets $clock]] {
    if {[get_property $pin direction] eq "input"} {
      set arrival [get_property $pin arrival_max_rise]
      if {$origin eq {} || $arrival < $origin} {
        set origin $arrival
      }
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set latest {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set value [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
        if {$latest eq {} || $value > $latest} {
          set latest $value
        }
      }
    }
    $paths finish
    if {$latest ne {}} {
      set total [expr {$total + $latest}]
      incr count
    }
  }
  if {$count == 0} {
    check_fail "$clock reaches no register of $check_level"
  }
  lappend figures $clock [format %.3f [expr {$total / $count - $origin}]]
}
puts "latency $check_corner $figures"
