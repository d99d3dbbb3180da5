# one sg13g2_inv_2 ahead of the north_1 group buffer of clk_core
set block [ord::get_db_block]
set buffer [$block findInst u_test_mux_core_root_north_1_buffer]
$buffer setDoNotTouch 0
set input [$buffer findITerm A]
set source [$input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] u_test_mux_core_root_north_1_extra]
$inverter setLocation {*}[$buffer getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block u_test_mux_core_root_north_1_inverted]
$input disconnect
[$inverter findITerm A] connect $source
[$inverter findITerm Y] connect $inverted
$input connect $inverted
estimate_parasitics -placement
