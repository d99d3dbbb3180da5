`timescale 1ns/1ps

module fourstate_tb;

  logic clk_pll = 0;
  logic clk_sys = 0;
  logic clk_ro = 0;
  logic clk_cfg = 0;
  // the resets fall just after time 0, so that every asynchronous reset sees an edge
  logic rst_sys_n = 1;
  logic rst_core_n = 1;
  logic rst_ro_n = 1;
  logic rst_cfg_n = 1;

  logic [7:0] hit_valid = 0;
  logic [31:0] hit_data [8];
  logic trk_valid = 0;
  logic trk_eoe = 0;
  logic [7:0] trk_event = 0;
  logic ro_ready = 1;
  logic cfg_req = 0;
  logic [7:0] cfg_addr = 0;

  wire trk_ready;
  wire ro_valid;
  wire [63:0] ro_data;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [9:0] scan_out;

  always #4.3475 clk_pll = ~clk_pll;
  always #12.5 clk_sys = ~clk_sys;
  always #6.25 clk_ro = ~clk_ro;
  always #50.0 clk_cfg = ~clk_cfg;

  initial begin
    for (int k = 0; k < 8; k++) hit_data[k] = 0;
  end

  cebalrai_roi dut (
    .hit_a0_valid(hit_valid[0]),
    .hit_a0_data(hit_data[0]),
    .hit_a1_valid(hit_valid[1]),
    .hit_a1_data(hit_data[1]),
    .hit_a2_valid(hit_valid[2]),
    .hit_a2_data(hit_data[2]),
    .hit_a3_valid(hit_valid[3]),
    .hit_a3_data(hit_data[3]),
    .hit_b0_valid(hit_valid[4]),
    .hit_b0_data(hit_data[4]),
    .hit_b1_valid(hit_valid[5]),
    .hit_b1_data(hit_data[5]),
    .hit_b2_valid(hit_valid[6]),
    .hit_b2_data(hit_data[6]),
    .hit_b3_valid(hit_valid[7]),
    .hit_b3_data(hit_data[7]),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_curv(16'd0),
    .trk_phi(16'd0),
    .trk_z0(16'd0),
    .trk_cot(16'd0),
    .trk_id(8'd0),
    .trk_event(trk_event),
    .trk_eoe(trk_eoe),
    .ro_valid(ro_valid),
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .cfg_req(cfg_req),
    .cfg_we(1'b0),
    .cfg_addr(cfg_addr),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_pll(clk_pll),
    .clk_sys(clk_sys),
    .clk_ro(clk_ro),
    .clk_cfg(clk_cfg),
    .clk_scan(1'b0),
    .rst_sys_n(rst_sys_n),
    .rst_core_n(rst_core_n),
    .rst_ro_n(rst_ro_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(10'd0),
    .scan_out(scan_out)
  );

  // unknown outputs, from the time every reset has acted to the end
  bit checking = 0;
  int unknown = 0;

  task automatic unknown_output(string name, logic value);
    unknown++;
    if (unknown <= 10) $display("FAIL fourstate: %s is %b at %0.3f ns", name, value, $realtime);
  endtask

  `include "fourstate_outputs.svh"

  int acks = 0;
  int trailers = 0;
  int unknown_words = 0;
  string register_name = "";

  // read data at every acknowledge
  always @(posedge clk_cfg) begin
    if (cfg_ack === 1'b1) begin
      acks++;
      if (^cfg_rdata === 1'bx) begin
        unknown++;
        $display("FAIL fourstate: %s (%h) reads %h at %0.3f ns", register_name, cfg_addr, cfg_rdata, $realtime);
      end
    end
  end

  // readout words while valid
  always @(posedge clk_ro) begin
    if (ro_valid === 1'b1 && ^ro_data === 1'bx) begin
      unknown++;
      unknown_words++;
      if (unknown_words <= 10) $display("FAIL fourstate: ro_data is %h at %0.3f ns", ro_data, $realtime);
    end
    if (ro_valid === 1'b1 && ro_ready && ro_data[55] === 1'b1) trailers++;
  end

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1;
    cfg_addr = address;
    wait (cfg_ack === 1'b1);
    @(posedge clk_cfg);
    value = cfg_rdata;
    #1;
    cfg_req = 0;
  endtask

  // An unknown read is counted once, at its acknowledge, so only known values are compared here.
  int registers_read = 0;

  task automatic check_register(string name, logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    register_name = name;
    read_register(address, value);
    registers_read++;
    $display("read %s (%h): %h", name, address, value);
    if (^value !== 1'bx && value !== expected) begin
      $display("FAIL fourstate: %s (%h) reads %h, expected %h", name, address, value, expected);
      unknown++;
    end
  endtask

  // one empty event: a trailer on every hit stream and an end-of-event word
  task automatic empty_event(logic [7:0] tag);
    @(posedge clk_sys);
    #1;
    hit_valid = 8'hFF;
    for (int k = 0; k < 8; k++) hit_data[k] = {1'b1, tag, 23'd0};
    trk_valid = 1;
    trk_eoe = 1;
    trk_event = tag;
    @(posedge clk_sys);
    while (trk_ready !== 1'b1) @(posedge clk_sys);
    #1;
    hit_valid = 0;
    trk_valid = 0;
    trk_eoe = 0;
  endtask

  initial begin
    #1;
    rst_sys_n = 0;
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_cfg_n = 0;
    #500;
    checking = 1;
    #500;
    rst_cfg_n = 1;
    #37;
    rst_sys_n = 1;
    #41;
    rst_core_n = 1;
    #29;
    rst_ro_n = 1;
    #4000;

    fork
      begin
        check_register("ID", 8'h00, 32'h524F_4901);
        // a writer discards hits up to the first trailer after its reset, so the second event is the one that leaves
        empty_event(8'h10);
        repeat (40) @(posedge clk_sys);
        empty_event(8'h11);
        repeat (400) @(posedge clk_sys);

        // The events carry trailers and end-of-event words alone, so TRACKS and HIT_DROPS stay at
        // zero and EVENTS counts the trailers that left. STATUS shows the reduced rate, shadows loaded.
        check_register("ID", 8'h00, 32'h524F_4901);
        check_register("CTRL", 8'h01, 32'h0000_0000);
        check_register("RADIUS_A", 8'h02, 32'h0000_0400);
        check_register("RADIUS_B", 8'h03, 32'h0000_0C00);
        check_register("WINDOW_A", 8'h04, 32'h0000_0810);
        check_register("WINDOW_B", 8'h05, 32'h0000_0810);
        check_register("MATCH", 8'h06, 32'h0000_0044);
        check_register("STATUS", 8'h08, 32'h0000_0006);
        check_register("TRACKS", 8'h09, 32'h0000_0000);
        check_register("EVENTS", 8'h0A, trailers);
        check_register("HIT_DROPS", 8'h0B, 32'h0000_0000);
      end
      begin
        #40000;
        $display("FAIL fourstate: the stimulus did not finish within 40 us");
        unknown++;
      end
    join_any

    if (registers_read != 12 || acks != 12) begin
      $display("FAIL fourstate: %0d of 12 register reads done, %0d acknowledges", registers_read, acks);
      unknown++;
    end
    if (trailers == 0) begin
      $display("FAIL fourstate: no event trailer left the readout port");
      unknown++;
    end
    $display("fourstate: %0d register acknowledges, %0d event trailers", acks, trailers);
    if (unknown == 0) $display("PASS fourstate: no output, register or readout word unknown after reset");
    else $display("FAIL fourstate: %0d findings", unknown);
    $finish;
  end

endmodule
