# usage: HANDOFF_ODB=... HANDOFF_LEVEL=... HANDOFF_MODE=... HANDOFF_OUT=... openroad -exit scripts/write_mode_sdc.tcl
foreach name {HANDOFF_ODB HANDOFF_LEVEL HANDOFF_MODE HANDOFF_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_mode_sdc: $name is not set"
    exit 1
  }
}

# typical views, since the constraints name cells and pins only
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
if {[info exists ::env(HANDOFF_SECTOR_LIB)]} {
  read_liberty $::env(HANDOFF_SECTOR_LIB)
}
read_db $::env(HANDOFF_ODB)

# the tree is built, so the port budgets count from the propagated arrival
set ::clock_tree_built 1
source constraints/$::env(HANDOFF_LEVEL).$::env(HANDOFF_MODE).sdc
write_sdc -no_timestamp $::env(HANDOFF_OUT)
