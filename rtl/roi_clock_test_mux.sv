module roi_clock_test_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_select,
  output logic clk_out
);

  logic func_select;
  logic func_gated_n;
  logic scan_gated_n;

  sg13g2_inv_1 u_inv_select (
    .A(scan_select),
    .Y(func_select)
  );

  // inverting stages keep the rise and fall delays matched
  sg13g2_nand2_2 u_nand_func (
    .A(clk_func),
    .B(func_select),
    .Y(func_gated_n)
  );

  sg13g2_nand2_2 u_nand_scan (
    .A(clk_scan),
    .B(scan_select),
    .Y(scan_gated_n)
  );

  sg13g2_nand2_2 u_nand_out (
    .A(func_gated_n),
    .B(scan_gated_n),
    .Y(clk_out)
  );

endmodule
