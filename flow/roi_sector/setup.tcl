namespace eval block {
  variable sram RM_IHPSG13_2P_512x32_c2_bm_bist

  # bank, row, column
  variable banks {
    u_bank_a0 north west
    u_bank_b0 north east
    u_bank_a1 south west
    u_bank_b1 south east
  }

  # the keep-out in front of the bank pins leaves room for their tie cells
  # and pin access, and no logic is placed beside a bank row
  variable pin_keepout 10.0

  variable pin_layer Metal3

  # outer edge, north to south, the 115 MHz links nearest the north strip
  variable west_pins {
    win_valid win_first win_data win_ready
    dbl_valid dbl_first dbl_data dbl_ready
    rst_core_n scan_mode scan_en scan_in scan_out rst_sys_n
    par_tol_row par_tol_col par_drop_a par_drop_b
    hit_a_valid hit_a_data
  }

  # inner edge, facing the central channel
  variable east_pins {
    hit_b_valid hit_b_data
  }

  # The clock pins sit at the middle of the inner edge, among the layer-B hit
  # pins, where one H-tree from the centre of the partition array reaches all
  # four partitions at equal length.
  variable clock_pins {clk_sys clk_core}

  # chain input and output
  variable scan_ports {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
  }
  variable scan_enable scan_en
  variable scan_excluded {}

  # register name of the synchronizer stages in roi_sync and roi_reset_sync
  variable synchronizer_register stage
}
