`timescale 1ns/1ps

module rateswitch_tb;

  localparam int TRACKS = 8;
  localparam int MAX_EVENTS = 64;
  localparam logic [7:0] FIRST_TAG = 8'h40;

  // 2.5 us an event is 400 kHz, below the 417 kHz that the core carries at the reduced rate
  localparam realtime EVENT_SPACING = 2500.0;
  // background hits keep every stream busy half of the time, six to a bin in bins 8 to 15
  localparam int BACKGROUND = 48;

  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TRACKS = 8'h09;
  localparam logic [7:0] ADDR_EVENTS = 8'h0A;
  localparam logic [7:0] ADDR_HIT_DROPS = 8'h0B;
  localparam logic [31:0] STATUS_FULL = 32'h5;
  localparam logic [31:0] STATUS_REDUCED = 32'h6;

  int events = 16;
  int switches = 4;
  int seed = 1;
  int first_seed;
  int errors = 0;

  function automatic int random_range(int low, int high);
    return low + ($unsigned($random(seed)) % (high - low + 1));
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("FAIL rateswitch: %s at %0.3f ns", text, $realtime);
  endtask

  // clocks, each from a random phase
  logic clk_pll = 0;
  logic clk_sys = 0;
  logic clk_ro = 0;
  logic clk_cfg = 0;
  bit clocks_on = 0;
  realtime phase [4];

  initial begin
    wait (clocks_on);
    #(phase[0]);
    forever begin
      clk_pll = 1;
      #4.347;
      clk_pll = 0;
      #4.348;
    end
  end

  initial begin
    wait (clocks_on);
    #(phase[1]);
    forever #12.5 clk_sys = ~clk_sys;
  end

  initial begin
    wait (clocks_on);
    #(phase[2]);
    forever #6.25 clk_ro = ~clk_ro;
  end

  initial begin
    wait (clocks_on);
    #(phase[3]);
    forever #50.0 clk_cfg = ~clk_cfg;
  end

  // the resets fall just after time 0, so that every asynchronous reset sees an edge
  logic rst_sys_n = 1;
  logic rst_core_n = 1;
  logic rst_ro_n = 1;
  logic rst_cfg_n = 1;

  logic [7:0] hit_valid = 0;
  logic [31:0] hit_data [8];
  logic trk_valid = 0;
  wire trk_ready;
  logic [15:0] trk_curv = 0;
  logic [15:0] trk_phi = 0;
  logic [15:0] trk_z0 = 0;
  logic [15:0] trk_cot = 0;
  logic [7:0] trk_id = 0;
  logic [7:0] trk_event = 0;
  logic trk_eoe = 0;
  wire ro_valid;
  wire [63:0] ro_data;
  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = 0;
  logic [31:0] cfg_wdata = 0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [9:0] scan_out;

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
    .trk_curv(trk_curv),
    .trk_phi(trk_phi),
    .trk_z0(trk_z0),
    .trk_cot(trk_cot),
    .trk_id(trk_id),
    .trk_event(trk_event),
    .trk_eoe(trk_eoe),
    .ro_valid(ro_valid),
    .ro_ready(1'b1),
    .ro_data(ro_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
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

  // clk_core at its root and at registers of every level
  bit watching = 0;

  `include "rateswitch_watch.svh"

  // Inputs change on the falling edge, half a period from the port registers'
  // clock whatever the tree's insertion, and outputs are read on the rising edge.
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    realtime start;
    @(negedge clk_cfg);
    cfg_req = 1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    start = $realtime;
    read_data = 0;
    forever begin
      @(posedge clk_cfg);
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        break;
      end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("no cfg_ack for address %02h", address));
        break;
      end
    end
    @(negedge clk_cfg);
    cfg_req = 0;
    @(posedge clk_cfg);
  endtask

  task automatic wait_status(logic [31:0] expected);
    logic [31:0] status;
    realtime start = $realtime;
    forever begin
      register_access(0, ADDR_STATUS, 0, status);
      if (status === expected) break;
      if ($realtime - start > 30000.0) begin
        fail($sformatf("STATUS stays %08h, expected %08h", status, expected));
        break;
      end
    end
  endtask

  // events: two tracks a sector, each with its own hit on both layers, and
  // background hits in rows that no window reaches
  logic [9:0] track_row [MAX_EVENTS][TRACKS];
  logic [9:0] track_column [MAX_EVENTS][TRACKS];
  logic [63:0] expected [MAX_EVENTS][TRACKS];
  int seen [MAX_EVENTS][TRACKS];
  int trailers [MAX_EVENTS];
  int doublets [MAX_EVENTS];
  int next_trailer = 0;
  int tracks_sent = 0;

  function automatic logic [31:0] hit_word(logic [7:0] tag, logic [9:0] row, logic [9:0] column);
    return {1'b0, tag, row, column, 3'(random_range(0, 7))};
  endfunction

  task automatic plan_event(int index);
    logic [7:0] tag = FIRST_TAG + 8'(index);
    for (int track = 0; track < TRACKS; track++) begin
      int sector = track / 2;
      track_column[index][track] = (track % 2) ? 10'(random_range(600, 900)) : 10'(random_range(100, 400));
      track_row[index][track] = (track % 2) ? 10'(random_range(280, 400)) : 10'(random_range(100, 250));
      expected[index][track] = {tag, 1'b0, 8'(track), 2'(sector), track_row[index][track],
                                track_column[index][track], track_row[index][track],
                                track_column[index][track], 5'd0};
      seen[index][track] = 0;
    end
    trailers[index] = 0;
    doublets[index] = 0;
  endtask

  task automatic send_stream(int index, int stream, bit empty);
    logic [7:0] tag = FIRST_TAG + 8'(index);
    int sector = stream % 4;
    logic [31:0] words [2 + BACKGROUND + 1];
    int count = 0;
    if (!empty) begin
      for (int track = 2 * sector; track < 2 * sector + 2; track++)
        words[count++] = hit_word(tag, track_row[index][track], track_column[index][track]);
      for (int background = 0; background < BACKGROUND; background++)
        words[count++] = hit_word(tag, 10'(512 + 64 * (background % 8) + random_range(0, 63)),
                                  10'(random_range(0, 1023)));
    end
    words[count++] = {1'b1, tag, 23'd0};
    for (int word = 0; word < count; word++) begin
      @(negedge clk_sys);
      hit_valid[stream] = 1;
      hit_data[stream] = words[word];
    end
    @(negedge clk_sys);
    hit_valid[stream] = 0;
    hit_data[stream] = $random(seed);
  endtask

  task automatic send_tracks(int index, bit empty);
    logic [7:0] tag = FIRST_TAG + 8'(index);
    int count = empty ? 0 : TRACKS;
    @(negedge clk_sys);
    for (int word = 0; word <= count; word++) begin
      trk_valid = 1;
      trk_event = tag;
      trk_eoe = word == count;
      trk_id = 8'(word);
      trk_curv = 0;
      trk_cot = 0;
      if (word < count) begin
        trk_phi = 16'((1024 * (word / 2) + track_column[index][word]) * 16 + random_range(0, 15));
        trk_z0 = 16'(track_row[index][word]) - 16'd512;
      end
      @(posedge clk_sys);
      while (trk_ready !== 1'b1) @(posedge clk_sys);
      @(negedge clk_sys);
      if (word < count) tracks_sent++;
    end
    trk_valid = 0;
  endtask

  task automatic send_event(int index, bit empty);
    fork
      send_stream(index, 0, empty);
      send_stream(index, 1, empty);
      send_stream(index, 2, empty);
      send_stream(index, 3, empty);
      send_stream(index, 4, empty);
      send_stream(index, 5, empty);
      send_stream(index, 6, empty);
      send_stream(index, 7, empty);
      send_tracks(index, empty);
    join
  endtask

  // readout
  always @(posedge clk_ro) begin
    if (ro_valid === 1'b1) check_word(ro_data);
    else if (ro_valid !== 1'b0) fail("ro_valid is unknown");
  end

  task automatic check_word(logic [63:0] word);
    int index = int'(word[63:56] - FIRST_TAG);
    int found = -1;
    if (index < 0 || index > events) begin
      fail($sformatf("word %016h belongs to no event", word));
      return;
    end
    if (word[55]) begin
      trailers[index]++;
      if (index != next_trailer) fail($sformatf("trailer of event %0d where event %0d was due", index, next_trailer));
      next_trailer = index + 1;
      if (word[54:39] != 16'(doublets[index]) || word[54:39] != 16'(index == 0 ? 0 : TRACKS) || word[38:0] != 0)
        fail($sformatf("trailer %016h after %0d doublets of event %0d", word, doublets[index], index));
      return;
    end
    doublets[index]++;
    for (int track = 0; track < TRACKS; track++) if (expected[index][track] === word) found = track;
    if (found < 0 || index == 0) begin
      fail($sformatf("doublet %016h was not expected", word));
      return;
    end
    seen[index][found]++;
    if (seen[index][found] > 1) fail($sformatf("doublet %016h repeated", word));
  endtask

  // rate switches at random times, so at a random phase of both sources
  int switched = 0;

  task automatic switch_rates();
    logic [31:0] unused;
    for (int count = 1; count <= switches; count++) begin
      #(real'(random_range(2000, 5000)) + real'(random_range(0, 999)) / 1000.0);
      register_access(1, ADDR_CTRL, {31'd0, count % 2 == 1}, unused);
      $display("rateswitch: CTRL.rate_full set to %0d at %0.3f ns", count % 2, $realtime);
      wait_status(count % 2 == 1 ? STATUS_FULL : STATUS_REDUCED);
      if (count % 2 == 1) $display("rateswitch: full rate running at %0.3f ns", $realtime);
      else $display("rateswitch: reduced rate running at %0.3f ns", $realtime);
      $fflush();
      switched++;
    end
  endtask

  task automatic send_events();
    realtime start = $realtime;
    for (int index = 1; index <= events; index++) begin
      while ($realtime < start + real'(index - 1) * EVENT_SPACING) @(posedge clk_sys);
      send_event(index, 0);
    end
  endtask

  initial begin
    logic [31:0] value;
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    void'($value$plusargs("events=%d", events));
    void'($value$plusargs("switches=%d", switches));
    if (events >= MAX_EVENTS) events = MAX_EVENTS - 1;
    for (int stream = 0; stream < 8; stream++) hit_data[stream] = 0;
    for (int clock = 0; clock < 4; clock++) phase[clock] = real'(random_range(0, 8694)) / 1000.0;
    $display("rateswitch: seed %0d, %0d events, %0d switches", first_seed, events, switches);
    $fflush();
    for (int index = 0; index <= events; index++) plan_event(index);

    clocks_on = 1;
    #1;
    rst_sys_n = 0;
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_cfg_n = 0;
    #1000;
    rst_cfg_n = 1;
    #37;
    rst_sys_n = 1;
    #41;
    rst_core_n = 1;
    #29;
    rst_ro_n = 1;
    watching = 1;
    wait_status(STATUS_REDUCED);

    // after a reset each writer discards words up to its first trailer, so event 0 carries trailers alone
    send_event(0, 1);
    fork
      send_events();
      switch_rates();
    join

    begin : drain
      realtime start;
      start = $realtime;
      while (next_trailer <= events && $realtime - start < 100000.0) @(posedge clk_ro);
    end
    repeat (20) @(posedge clk_cfg);
    watching = 0;

    for (int index = 0; index <= events; index++) begin
      if (trailers[index] != 1) fail($sformatf("event %0d got %0d trailers", index, trailers[index]));
      if (index > 0)
        for (int track = 0; track < TRACKS; track++)
          if (seen[index][track] != 1)
            fail($sformatf("doublet %016h of event %0d seen %0d times", expected[index][track], index,
                           seen[index][track]));
    end
    register_access(0, ADDR_HIT_DROPS, 0, value);
    if (value !== 0) fail($sformatf("HIT_DROPS reads %0d", value));
    register_access(0, ADDR_TRACKS, 0, value);
    if (value !== tracks_sent) fail($sformatf("TRACKS reads %0d, %0d tracks were sent", value, tracks_sent));
    register_access(0, ADDR_EVENTS, 0, value);
    if (value !== events + 1) fail($sformatf("EVENTS reads %0d, %0d events were sent", value, events + 1));
    if (switched != switches) fail($sformatf("%0d of %0d switches completed", switched, switches));

    report_watches();
    $display("rateswitch: %0d events, %0d tracks, %0d switches", events + 1, tracks_sent, switched);
    if (errors == 0) $display("PASS rateswitch: no short clk_core phase, no hit lost or repeated");
    else $display("FAIL rateswitch: %0d findings", errors);
    $finish;
  end

  initial begin
    #400000.0;
    fail("watchdog after 400 us");
    $display("FAIL rateswitch: %0d findings", errors);
    $finish;
  end

endmodule
