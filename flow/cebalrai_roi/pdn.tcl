source $::env(FLOW_BLOCK)/setup.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 straps in the strips and TopMetal2 straps over the
# whole die, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# the partitions' TopMetal1 pins meet the TopMetal2 straps
define_pdn_grid -macro -name sectors -cells $block::sector -grid_over_boundary
add_pdn_connect -grid sectors -layers {TopMetal1 TopMetal2}

# The readout macros' supply pins run north-south on Metal4. Three Metal5
# pairs at 48 um cross them, one VDD strap over the periphery's VDD! pins in
# either orientation and two over VDDARRAY!.
define_pdn_grid -macro -name readout -cells $block::sram -grid_over_boundary
add_pdn_stripe -grid readout -layer Metal5 -width 2.0 -spacing 2.0 -pitch 48.0 -offset 20.0
add_pdn_connect -grid readout -layers {Metal4 Metal5}
add_pdn_connect -grid readout -layers {Metal5 TopMetal1}
