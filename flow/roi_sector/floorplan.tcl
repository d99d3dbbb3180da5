source $::env(FLOW_COMMON)/procs.tcl
source $::env(FLOW_BLOCK)/setup.tcl

lassign [core_box] core_llx core_lly core_urx core_ury

# bank rows
set band_lly $core_lly
set band_ury $core_ury
foreach {bank row column} $block::banks {
  set inst [find_macro $block::sram *$bank*]
  set width [um [[$inst getMaster] getWidth]]
  set height [um [[$inst getMaster] getHeight]]
  if { $column eq "west" } {
    set x $core_llx
  } else {
    set x [expr { $core_urx - $width }]
    set x [expr { $core_llx + floor(($x - $core_llx) / 0.48) * 0.48 }]
  }
  if { $row eq "north" } {
    set y [expr { $core_ury - $height }]
    set orientation R0
    set band_ury [expr { min($band_ury, $y - $block::pin_keepout) }]
  } else {
    set y $core_lly
    set orientation MX
    set band_lly [expr { max($band_lly, $y + $height + $block::pin_keepout) }]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# keep-outs
# Rows are cut rather than blocked, because the macro placer counts placement
# blockages against the free area and stops (MPL-0065) although every macro
# is placed. The sideways halo also covers the gap between two banks.
set gap [expr { [um [[[find_macro $block::sram *u_bank_b0*] getBBox] xMin]] - $core_llx - $width }]
cut_rows -halo_width_x [expr { ceil($gap / 2) }] -halo_width_y $block::pin_keepout

# pins
set margin 10.0
set west [port_names $block::west_pins]
set first [expr { $band_ury - $margin }]
set last [expr { $band_lly + $margin }]
place_edge_pins west $west $block::pin_layer $first $last

set east [port_names $block::east_pins]
set centre [expr { [llength $east] / 2 }]
set east [linsert $east $centre {*}$block::clock_pins]
set step [expr { ($first - $last) / ([llength $west] - 1) }]
set middle [expr { ($band_lly + $band_ury) / 2 }]
set half [expr { $step * ([llength $east] - 1) / 2 }]
place_edge_pins east $east $block::pin_layer [expr { $middle + $half }] [expr { $middle - $half }]

if { [unplaced_ports] ne {} } {
  error "ports without a place in the floorplan: [unplaced_ports]"
}
