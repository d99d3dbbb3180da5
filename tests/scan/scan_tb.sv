`timescale 1ns/1ps

module scan_tb;

  `include "chains.svh"

  localparam realtime SCAN_PERIOD = 40.0;
  localparam bit [3:0] PATTERN = 4'b0011;

  logic clk_scan = 0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  always #(SCAN_PERIOD / 2) clk_scan = ~clk_scan;

`ifdef LEVEL_SECTOR
  // the top's test muxes put clk_scan on both clock pins
  roi_sector dut (
    .clk_core(clk_scan),
    .clk_sys(clk_scan),
    .rst_core_n(1'b1),
    .rst_sys_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_a_valid(1'b0),
    .hit_a_data(32'd0),
    .hit_b_valid(1'b0),
    .hit_b_data(32'd0),
    .win_valid(1'b0),
    .win_first(1'b0),
    .win_data(64'd0),
    .win_ready(),
    .dbl_valid(),
    .dbl_first(),
    .dbl_data(),
    .dbl_ready(1'b0),
    .par_tol_row(4'd0),
    .par_tol_col(4'd0),
    .par_drop_a(),
    .par_drop_b()
  );
`else
  // Functional clocks keep running at their own rates, so a test mux that
  // lets one through, or a shifted rate select that stops clk_core, breaks a chain.
  logic clk_pll = 0;
  logic clk_sys = 0;
  logic clk_ro = 0;
  logic clk_cfg = 0;

  always #4.3475 clk_pll = ~clk_pll;
  always #12.5 clk_sys = ~clk_sys;
  always #6.25 clk_ro = ~clk_ro;
  always #50.0 clk_cfg = ~clk_cfg;

  cebalrai_roi dut (
    .clk_pll(clk_pll),
    .clk_sys(clk_sys),
    .clk_ro(clk_ro),
    .clk_cfg(clk_cfg),
    .clk_scan(clk_scan),
    .rst_sys_n(1'b1),
    .rst_core_n(1'b1),
    .rst_ro_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_a0_valid(1'b0),
    .hit_a0_data(32'd0),
    .hit_a1_valid(1'b0),
    .hit_a1_data(32'd0),
    .hit_a2_valid(1'b0),
    .hit_a2_data(32'd0),
    .hit_a3_valid(1'b0),
    .hit_a3_data(32'd0),
    .hit_b0_valid(1'b0),
    .hit_b0_data(32'd0),
    .hit_b1_valid(1'b0),
    .hit_b1_data(32'd0),
    .hit_b2_valid(1'b0),
    .hit_b2_data(32'd0),
    .hit_b3_valid(1'b0),
    .hit_b3_data(32'd0),
    .trk_valid(1'b0),
    .trk_ready(),
    .trk_curv(16'd0),
    .trk_phi(16'd0),
    .trk_z0(16'd0),
    .trk_cot(16'd0),
    .trk_id(8'd0),
    .trk_event(8'd0),
    .trk_eoe(1'b0),
    .ro_valid(),
    .ro_ready(1'b0),
    .ro_data(),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(),
    .cfg_rdata()
  );
`endif

  // Bit k of a chain's input is 1 for the first LENGTH bits, then the
  // pattern, then 0 again, so every flop sees both edges.
  function automatic bit input_bit(int chain, int k);
    int length = LENGTH[chain];
    if (k <= length) return 1'b1;
    if (k <= length + 4) return PATTERN[3 - (k - length - 1)];
    return 1'b0;
  endfunction

  int errors = 0;
  int checked [CHAINS];
  int last_edge = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      if (3 * LENGTH[chain] + 4 > last_edge) last_edge = 3 * LENGTH[chain] + 4;
    end
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = input_bit(chain, 1);

    // bit k enters at edge k and reaches scan_out after edge k + LENGTH - 1
    for (int edge_count = 1; edge_count <= last_edge; edge_count++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int k;
        logic expected;
        k = edge_count - LENGTH[chain] + 1;
        if (k >= 1 && k <= 2 * LENGTH[chain] + 4) begin
          expected = input_bit(chain, k) ^ INVERTED[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10)
              $display("FAIL scan: chain %0d bit %0d of %0d came out %b, expected %b", chain, k,
                       2 * LENGTH[chain] + 4, scan_out[chain], expected);
          end
        end
        scan_in[chain] = input_bit(chain, edge_count + 1);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked at scan_out", chain, LENGTH[chain],
               checked[chain]);
      if (checked[chain] != 2 * LENGTH[chain] + 4) begin
        errors++;
        $display("FAIL scan: chain %0d had %0d bits checked", chain, checked[chain]);
      end
    end
    if (errors == 0) $display("PASS scan: %0d chains shifted intact", CHAINS);
    else $display("FAIL scan: %0d bits wrong", errors);
    $finish;
  end

endmodule
