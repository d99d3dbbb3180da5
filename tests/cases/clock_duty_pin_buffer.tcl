# one sg13g2_buf_1 beside the pin driver of u_sector2/clk_core, as a hold fix at the pins would put it
set block [ord::get_db_block]
set pin [$block findITerm u_sector2/clk_core]
set source [$pin getNet]
set driver [$block findInst u_test_mux_core_root_u_sector2_buffer]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] u_sector2_clk_core_delay]
$buffer setLocation {*}[$driver getLocation]
$buffer setPlacementStatus PLACED
set delayed [odb::dbNet_create $block u_sector2_clk_core_delayed]
$pin disconnect
[$buffer findITerm A] connect $source
[$buffer findITerm X] connect $delayed
$pin connect $delayed
estimate_parasitics -placement
