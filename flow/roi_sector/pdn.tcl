source $::env(FLOW_BLOCK)/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The banks' supply pins run north-south on Metal4. Four Metal5 pairs at
# 58.3 um cross them, so that one VDD strap lies over the periphery's VDD!
# pins (the 47 um next to the signal pins) in either orientation, and the
# other three over VDDARRAY!. They take about an eighth of the Metal5 tracks
# over a bank row.
define_pdn_grid -macro -name banks -cells $block::sram -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -spacing 2.0 -pitch 58.3 -offset 20.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
