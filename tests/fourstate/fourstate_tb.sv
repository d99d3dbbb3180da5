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
  logic [31:0] id_read = 0;

  always @(posedge clk_cfg) begin
    if (cfg_ack === 1'b1) begin
      acks++;
      id_read = cfg_rdata;
    end
  end

  always @(posedge clk_ro) begin
    if (ro_valid === 1'b1 && ro_ready && ro_data[55] === 1'b1) trailers++;
  end

  task automatic read_register(logic [7:0] address);
    @(posedge clk_cfg);
    #1;
    cfg_req = 1;
    cfg_addr = address;
    wait (cfg_ack === 1'b1);
    @(posedge clk_cfg);
    #1;
    cfg_req = 0;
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
        read_register(8'h00);
        // a writer discards hits up to the first trailer after its reset, so the second event is the one that leaves
        empty_event(8'h10);
        repeat (40) @(posedge clk_sys);
        empty_event(8'h11);
        repeat (400) @(posedge clk_sys);
      end
      begin
        #40000;
        $display("FAIL fourstate: the stimulus did not finish within 40 us");
        unknown++;
      end
    join_any

    if (acks == 0) begin
      $display("FAIL fourstate: no cfg_ack for the ID read");
      unknown++;
    end else if (id_read !== 32'h524F_4901) begin
      $display("FAIL fourstate: ID reads %h", id_read);
      unknown++;
    end
    if (trailers == 0) begin
      $display("FAIL fourstate: no event trailer left the readout port");
      unknown++;
    end
    $display("fourstate: %0d register acknowledges, %0d event trailers", acks, trailers);
    if (unknown == 0) $display("PASS fourstate: no output unknown after reset");
    else $display("FAIL fourstate: %0d findings", unknown);
    $finish;
  end

endmodule
