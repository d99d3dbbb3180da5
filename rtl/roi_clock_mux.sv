module roi_clock_mux (
  input  logic clk_pll,
  input  logic clk_sys,
  input  logic rst_n,
  input  logic rate_full,
  output logic clk_out,
  output logic select_pll,
  output logic select_sys
);

  logic clk_pll_n;
  logic clk_sys_n;
  logic select_pll_n;
  logic select_sys_n;
  logic request_pll;
  logic request_sys;
  logic synced_pll;
  logic synced_sys;
  logic gated_pll_n;
  logic gated_sys_n;

  // falling-edge clocks for the select path
  sg13g2_inv_1 u_inv_pll (
    .A(clk_pll),
    .Y(clk_pll_n)
  );

  sg13g2_inv_1 u_inv_sys (
    .A(clk_sys),
    .Y(clk_sys_n)
  );

  // a source is requested only once the other one is deselected
  assign request_pll = rate_full & select_sys_n;
  assign request_sys = ~rate_full & select_pll_n;

  roi_sync u_sync_pll (
    .clk(clk_pll_n),
    .rst_n(rst_n),
    .data_in(request_pll),
    .data_out(synced_pll)
  );

  roi_sync u_sync_sys (
    .clk(clk_sys_n),
    .rst_n(rst_n),
    .data_in(request_sys),
    .data_out(synced_sys)
  );

  // select flops change only while their own source is low
  sg13g2_dfrbp_1 u_select_pll (
    .CLK(clk_pll_n),
    .D(synced_pll),
    .RESET_B(rst_n),
    .Q(select_pll),
    .Q_N(select_pll_n)
  );

  sg13g2_dfrbp_1 u_select_sys (
    .CLK(clk_sys_n),
    .D(synced_sys),
    .RESET_B(rst_n),
    .Q(select_sys),
    .Q_N(select_sys_n)
  );

  // output gating
  sg13g2_nand2_2 u_nand_pll (
    .A(clk_pll),
    .B(select_pll),
    .Y(gated_pll_n)
  );

  sg13g2_nand2_2 u_nand_sys (
    .A(clk_sys),
    .B(select_sys),
    .Y(gated_sys_n)
  );

  sg13g2_nand2_2 u_nand_out (
    .A(gated_pll_n),
    .B(gated_sys_n),
    .Y(clk_out)
  );

endmodule
