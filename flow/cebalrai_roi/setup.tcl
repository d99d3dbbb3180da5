namespace eval block {
  variable sector roi_sector

  # instance, column, row, orientation
  variable sectors {
    u_sector0 west north R0
    u_sector1 east north MY
    u_sector2 west south R0
    u_sector3 east south MY
  }
  variable north_strip 250.0
  variable side_strip 200.0
  variable channel 60.0

  # readout buffer, west to east at the east end of the north strip
  variable sram RM_IHPSG13_2P_256x32_c2_bm_bist
  variable readout_rams {u_ram_high u_ram_low}
  variable pin_keepout 10.0
  # The SRAMs' nBuLay edges stand at their outlines, and the kit's rules
  # NBL.c/NBL.d (3.2 um of PWell between nBuLay regions of different nets)
  # and NW.b1 want more than abutment gives: 0.37 um apart failed DRC.
  variable sram_gap 4.8

  variable pin_layer_north Metal2
  variable pin_layer_west Metal3

  # link block order, west to east
  variable north_pins {
    hit_a0_valid hit_a0_data hit_a1_valid hit_a1_data
    hit_a2_valid hit_a2_data hit_a3_valid hit_a3_data
    trk_valid trk_ready trk_curv trk_phi trk_z0 trk_cot trk_id trk_event trk_eoe
    hit_b0_valid hit_b0_data hit_b1_valid hit_b1_data
    hit_b2_valid hit_b2_data hit_b3_valid hit_b3_data
    ro_valid ro_ready ro_data
  }

  # north to south
  variable west_pins {
    cfg_req cfg_we cfg_addr cfg_wdata cfg_ack cfg_rdata
    clk_pll clk_sys clk_ro clk_cfg clk_scan
    rst_sys_n rst_core_n rst_ro_n rst_cfg_n
    scan_mode scan_en scan_in scan_out
  }

  # chains 8 and 9 are the top's own
  variable scan_ports {
    {scan_in[8] scan_out[8]}
    {scan_in[9] scan_out[9]}
  }
  variable scan_enable scan_en

  # Each chain begins and ends on clk_core or clk_sys registers, whose trees
  # share one target. The clk_cfg and clk_ro trees are 2 to 3 ns shorter, which
  # shift mode's port skew cannot take at the chains' ends.
  variable scan_domain_order {
    clk_core cfg_clock ro_clock sys_clock
  }

  # The clock mux's select path runs on the falling edge of its sources, so
  # its synchronizers stay out of the chains with its select flops. In a chain
  # they would shift on the falling edge of clk_scan, and a lockup latch at
  # each change of edge opens on the capturing edge.
  variable scan_excluded {
    u_clock_mux/u_select_pll u_clock_mux/u_select_sys
    u_clock_mux/u_sync_pll/* u_clock_mux/u_sync_sys/*
  }

  variable synchronizer_register stage

  # the nand and inverter stages of the clock muxes, and the test muxes' outputs
  variable clock_stage {^u_(test_mux_[a-z]+|clock_mux)/u_(nand|inv)_[a-z]+$}
  variable clock_mux_output {^u_test_mux_[a-z]+/u_nand_out$}

  # the inverter pairs of the clock trunks and of the partitions' pin drivers
  variable clock_pair {^u_test_mux_[a-z]+_root_(trunk_|.*_buffer(_first)?$)}
}
