set check_name sector_latency
source [file join [file dirname [info script]] flat_design.tcl]

# mean arrival at the register and SRAM clock pins, from the partition's own clock pins
sta::find_timing 1
set figures {}
foreach clock {clk_core clk_sys} {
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
  lappend figures $clock [format %.3f [expr {$total / $count}]]
}
puts "latency $check_corner $figures"
