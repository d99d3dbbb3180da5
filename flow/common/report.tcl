source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/procs.tcl

set stage $::env(REPORT_STAGE)
set stems {floorplan 2_floorplan place 3_place cts 4_cts route 5_route finish 6_final}
set stem [dict get $stems $stage]
load_design $stem.odb $stem.sdc
if { $stage in {cts route finish} } {
  set_propagated_clock [all_clocks]
}
if { $stage eq "finish" } {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}

set out [open $::env(REPORTS_DIR)/$stage.summary.txt w]
proc line { text } {
  upvar out out
  puts $text
  puts $out $text
}

# cells and area
set block [ord::get_db_block]
set counts {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master getType] eq "BLOCK" } {
    dict incr counts macros
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [$master isFiller] } {
    dict incr counts fill
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  dict incr counts cells
  switch -glob $name {
    sg13g2_sdf* - sg13g2_df* { dict incr counts flops }
    sg13g2_buf* - sg13g2_inv* - sg13g2_dlygate* { dict incr counts "buffers and inverters" }
    sg13g2_dl* { dict incr counts latches }
    sg13g2_tie* { dict incr counts "tie cells" }
    sg13g2_*lgcp* { dict incr counts "clock gates" }
  }
}
lassign [core_box] llx lly urx ury
set free [expr { ($urx - $llx) * ($ury - $lly) - $macro_area }]
line "stage $stage"
dict for {kind count} $counts {
  line [format "%-24s %8d" $kind $count]
}
line [format "%-24s %11.0f um2" "cell area" $cell_area]
line [format "%-24s %11.0f um2" "macro area" $macro_area]
line [format "%-24s %11.1f %%" "utilization" [expr { 100.0 * $cell_area / $free }]]

# timing
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set worst [expr { 1e9 * [sta::worst_slack_scene $scene $min_max] }]
    set total [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $min_max] }]
    line [format "%-24s %8.3f ns, total %.3f ns" "$check slack $corner" $worst $total]
  }
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3 \
  > $::env(REPORTS_DIR)/$stage.worst_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3 \
  > $::env(REPORTS_DIR)/$stage.worst_hold.txt

if { $stage ne "place" } {
  report_clock_latency -scenes slow -digits 3 > $::env(REPORTS_DIR)/$stage.clock_latency.txt
  report_clock_skew -setup -scenes slow -digits 3 >> $::env(REPORTS_DIR)/$stage.clock_latency.txt
}

# congestion from a trial global route
if { $stage in {place cts} && [env_var_equals REPORT_CONGESTION 1] } {
  source $::env(FASTROUTE_TCL)
  # the router writes no report when nothing overflows
  file delete $::env(REPORTS_DIR)/$stage.congestion.rpt
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/$stage.congestion.rpt
  set congestion_routed 1
  line "congestion: see $::env(REPORTS_DIR)/$stage.congestion.rpt and the log"
}
close $out

# pictures
set ::picture $::env(REPORTS_DIR)/$stage.png
set ::congestion_picture [expr { [info exists congestion_routed] ? "$::env(REPORTS_DIR)/$stage.congestion.png" : "" }]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  save_image -width 1600 $::picture
  if { $::congestion_picture ne "" } {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -width 1600 $::congestion_picture
    gui::dump_heatmap Routing [file rootname $::congestion_picture].csv
  }
} false
puts "picture: $::picture $::congestion_picture"
