`timescale 1ns/1ps

module cebalrai_roi_tb;

  import roi_ref_pkg::*;
  import roi_tb_pkg::*;

  localparam realtime PLL_PERIOD = 8.695;
  localparam realtime SYS_PERIOD = 25.0;
  localparam realtime RO_PERIOD = 12.5;
  localparam realtime CFG_PERIOD = 100.0;
  localparam realtime SCAN_PERIOD = 40.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_RADIUS_A = 8'h02;
  localparam logic [7:0] ADDR_RADIUS_B = 8'h03;
  localparam logic [7:0] ADDR_WINDOW_A = 8'h04;
  localparam logic [7:0] ADDR_WINDOW_B = 8'h05;
  localparam logic [7:0] ADDR_MATCH = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TRACKS = 8'h09;
  localparam logic [7:0] ADDR_EVENTS = 8'h0A;
  localparam logic [7:0] ADDR_HIT_DROPS = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h524F_4901;
  localparam logic [31:0] STATUS_FULL = 32'h5;
  localparam logic [31:0] STATUS_REDUCED = 32'h6;

  // latest acknowledge of the hit writers, in cycles after both resets have ended and clk_core runs
  localparam int WRITER_SYS_CYCLES = 7;
  localparam int WRITER_CORE_CYCLES = 6;

  // clk_core stops for at most four periods of each source when CTRL.rate_full changes
  localparam realtime SWITCH_STOP = 4.0 * (PLL_PERIOD + SYS_PERIOD);

  // hits resume this long after a reset is released, so that at reduced rate some trailers land before
  // the acknowledge
  localparam realtime RESUME_DELAY = 300.0;

  // ports

  logic clk_pll = 0;
  logic clk_sys = 0;
  logic clk_ro = 0;
  logic clk_cfg = 0;
  logic clk_scan = 0;
  logic rst_sys_n = 1;
  logic rst_core_n = 1;
  logic rst_ro_n = 1;
  logic rst_cfg_n = 1;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  logic hit_valid [8];
  logic [31:0] hit_data [8];

  logic trk_valid = 0;
  logic trk_ready;
  logic [15:0] trk_curv = '0;
  logic [15:0] trk_phi = '0;
  logic [15:0] trk_z0 = '0;
  logic [15:0] trk_cot = '0;
  logic [7:0] trk_id = '0;
  logic [7:0] trk_event = '0;
  logic trk_eoe = 0;

  logic ro_valid;
  logic ro_ready = 0;
  logic [63:0] ro_data;

  logic cfg_req = 0;
  logic cfg_we = 0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  cebalrai_roi dut (
    .clk_pll(clk_pll),
    .clk_sys(clk_sys),
    .clk_ro(clk_ro),
    .clk_cfg(clk_cfg),
    .clk_scan(clk_scan),
    .rst_sys_n(rst_sys_n),
    .rst_core_n(rst_core_n),
    .rst_ro_n(rst_ro_n),
    .rst_cfg_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .ro_ready(ro_ready),
    .ro_data(ro_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // run control

  string test_name;
  int seed;
  int errors = 0;
  realtime watchdog_us = 400.0;
  bit watchdog_set = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 25) $display("BENCH FAIL at %s: %s", now_text(), text);
  endfunction

  function automatic void note(string text);
    $display("[%s] %s", now_text(), text);
  endfunction

  bench_random rng;

  function automatic int unsigned rand32();
    return rng.next();
  endfunction

  function automatic int rand_range(int lo, int hi);
    return rng.range(lo, hi);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  // clocks

  bit clocks_on = 0;
  bit pll_running = 1;
  bit clocks_parked = 0;
  bit capture_clock = 0;
  realtime clock_phase [4];

  initial begin
    wait (clocks_on);
    #(clock_phase[0]);
    forever begin
      wait (pll_running && !clocks_parked);
      clk_pll = 1;
      #4.347;
      clk_pll = 0;
      #4.348;
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[1]);
    forever begin
      wait (!clocks_parked);
      clk_sys = 1;
      #(SYS_PERIOD / 2);
      clk_sys = 0;
      #(SYS_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[2]);
    forever begin
      wait (!clocks_parked);
      clk_ro = 1;
      #(RO_PERIOD / 2);
      clk_ro = 0;
      #(RO_PERIOD / 2);
    end
  end

  initial begin
    wait (clocks_on);
    #(clock_phase[3]);
    forever begin
      wait (!clocks_parked);
      clk_cfg = 1;
      #(CFG_PERIOD / 2);
      clk_cfg = 0;
      #(CFG_PERIOD / 2);
    end
  end

  // in capture mode every clock port follows clk_scan, so that the bench keeps to the one clock inside
  initial begin
    forever begin
      wait (capture_clock);
      clk_scan = 1;
      clk_pll = 1;
      clk_sys = 1;
      clk_ro = 1;
      clk_cfg = 1;
      #(SCAN_PERIOD / 2);
      clk_scan = 0;
      clk_pll = 0;
      clk_sys = 0;
      clk_ro = 0;
      clk_cfg = 0;
      #(SCAN_PERIOD / 2);
    end
  end

  // events and configuration history

  roi_event events[$];
  logic [7:0] next_tag = 8'h00;

  config_t cfg_hist[$];
  int cfg_min = 0;
  int cfg_max = 0;
  logic [31:0] reg_image [16];

  reset_record_t resets[$];
  bit hits_reset = 0;
  bit hit_drops_exact = 1;

  // track link driver

  int trk_event_ptr = 0;
  int trk_word_ptr = 0;
  bit trk_offered = 0;
  int track_stop_at = -1;
  int tracks_since_sys_reset = 0;
  bit watch_first_track = 0;

  // event and word of each word taken on the link, newest last
  int accepted_event[$];
  int accepted_word[$];

  task automatic track_accepted();
    roi_event ev = events[trk_event_ptr];
    accepted_event.push_back(trk_event_ptr);
    accepted_word.push_back(trk_word_ptr);
    if (accepted_event.size() > 64) begin
      void'(accepted_event.pop_front());
      void'(accepted_word.pop_front());
    end
    if (trk_word_ptr == 0) begin
      ev.started = 1;
      ev.first_accept = $realtime;
    end
    if (trk_word_ptr < ev.tracks.size()) begin
      ev.opt_lo[trk_word_ptr] = cfg_min;
      ev.opt_hi[trk_word_ptr] = cfg_max;
      ev.track_accept[trk_word_ptr] = $realtime;
      tracks_since_sys_reset++;
    end else begin
      ev.eoe_done = 1;
      ev.eoe_accept = $realtime;
    end
    if (watch_first_track) begin
      watch_first_track = 0;
      resets[resets.size() - 1].first_event = trk_event_ptr;
      resets[resets.size() - 1].first_word = trk_word_ptr;
    end
    trk_offered = 0;
    trk_word_ptr++;
    if (trk_word_ptr > ev.tracks.size()) begin
      trk_word_ptr = 0;
      trk_event_ptr++;
    end
  endtask

  task automatic drive_track();
    roi_event ev;
    if (!trk_offered && trk_event_ptr < events.size()) begin
      ev = events[trk_event_ptr];
      if (trk_word_ptr > 0)
        trk_offered = 1;
      else if (trk_event_ptr != track_stop_at && $realtime >= ev.not_before)
        trk_offered = 1;
    end
    if (trk_offered) begin
      ev = events[trk_event_ptr];
      trk_valid = 1;
      trk_event = ev.tag;
      if (trk_word_ptr < ev.tracks.size()) begin
        trk_eoe = 0;
        trk_id = ev.tracks[trk_word_ptr].ident;
        trk_curv = ev.tracks[trk_word_ptr].curv;
        trk_phi = ev.tracks[trk_word_ptr].phi;
        trk_z0 = ev.tracks[trk_word_ptr].z0;
        trk_cot = ev.tracks[trk_word_ptr].cot;
      end else begin
        trk_eoe = 1;
        trk_id = 8'(rand32());
        trk_curv = 16'(rand32());
        trk_phi = 16'(rand32());
        trk_z0 = 16'(rand32());
        trk_cot = 16'(rand32());
      end
    end else begin
      trk_valid = 0;
      trk_eoe = 1'(rand32());
      trk_event = 8'(rand32());
      trk_id = 8'(rand32());
      trk_curv = 16'(rand32());
      trk_phi = 16'(rand32());
      trk_z0 = 16'(rand32());
      trk_cot = 16'(rand32());
    end
  endtask

  always @(posedge clk_sys) begin
    if (trk_valid && trk_ready) track_accepted();
    #1;
    drive_track();
  end

  // hit stream drivers

  int hit_event_ptr [8];
  int hit_word_ptr [8];
  bit hit_active [8];
  int hit_stop_at = -1;
  bit pace_hits = 1;
  int hit_lead = 1;

  // hold inside an event
  int hold_event = -1;
  int hold_word [8];

  initial begin
    for (int k = 0; k < 8; k++) begin
      hit_event_ptr[k] = 0;
      hit_word_ptr[k] = 0;
      hit_active[k] = 0;
      hit_valid[k] = 0;
      hit_data[k] = '0;
      follow_readout[k] = 0;
    end
  end

  // trailers of events that the track link leaves out, sent ahead of the next event; a writer leaving
  // reset drops everything up to its first trailer, so each stream opens with the trailer of the tag
  // before the first event
  logic [7:0] extra_trailers [8][$];
  realtime extra_sent [8][$];
  int extra_before [8][$];
  longint hits_since_sys_reset = 0;
  realtime sys_reset_time = 0;
  realtime sys_released = 0;

  // a slot is back with its writer at most this long after the event's trailer and its last stream trailer
  // in that sector, which covers the close records and the release pointer's crossing to clk_sys
  localparam realtime RELEASE_MARGIN = 500.0;

  function automatic realtime slot_freed(int p, int s);
    roi_event ev = events[p];
    realtime t = 1.0e15;
    if (ev.has_trailer && ev.stream_done[s] && ev.stream_done[4 + s]) begin
      t = ev.trailer_time;
      if (ev.stream_last[s] > t) t = ev.stream_last[s];
      if (ev.stream_last[4 + s] > t) t = ev.stream_last[4 + s];
      t += RELEASE_MARGIN;
    end
    return t;
  endfunction

  // writers' hold

  // a layer that has closed this many events past the core's last take holds its writer back
  localparam int HOLD_LEAD = 112;

  // events whose trailer passed the stream RELEASE_MARGIN ago or more, so that the core has counted them
  int closed_count [8];
  // the hold was certain at every clk_sys edge since the rings were last cleared
  bit hold_kept [8];

  // The core has taken nothing past the event on offer on the link. Two events spare cover a count taken
  // one way or the other.
  function automatic bit hold_certain(int k);
    return closed_count[k] - 1 - trk_event_ptr >= HOLD_LEAD + 2;
  endfunction

  function automatic void follow_hold();
    for (int k = 0; k < 8; k++) begin
      while (closed_count[k] < events.size() && events[closed_count[k]].stream_done[k] &&
             events[closed_count[k]].stream_last[k] <= $realtime - RELEASE_MARGIN)
        closed_count[k]++;
      hold_kept[k] &= hold_certain(k);
    end
  endfunction

  function automatic void judge_hold();
    for (int k = 0; k < 8; k++) hold_kept[k] = hold_certain(k);
  endfunction

  // a stream that follows the readout starts an event only once the event FOLLOW_LEAD before it has left
  // its slots, so its ring always has a free slot
  localparam int FOLLOW_LEAD = 6;
  bit follow_readout [8];
  int far_partner_starts = 0;

  function automatic bit stream_may_start(int k);
    int e = hit_event_ptr[k];
    roi_event ev;
    if (e >= events.size() || e == hit_stop_at) return 0;
    ev = events[e];
    if ($realtime < ev.not_before) return 0;
    if (pace_hits && e >= hit_lead) begin
      if (!events[e - hit_lead].started) return 0;
    end
    if (ev.trail_delay[k] >= 0) begin
      if (!ev.eoe_done) return 0;
      if ($realtime < ev.eoe_accept + ev.trail_delay[k] * SYS_PERIOD) return 0;
    end
    if (follow_readout[k] && e >= FOLLOW_LEAD && slot_freed(e - FOLLOW_LEAD, k % 4) > $realtime) return 0;
    return 1;
  endfunction

  task automatic drive_stream(int k);
    roi_event ev;
    if (!hit_active[k] && extra_trailers[k].size() > 0) begin
      hit_valid[k] = 1;
      hit_data[k] = stream_trailer(extra_trailers[k].pop_front());
      extra_sent[k].push_back($realtime);
      extra_before[k].push_back(hit_event_ptr[k]);
      return;
    end
    if (!hit_active[k] && stream_may_start(k)) begin
      hit_active[k] = 1;
      hit_word_ptr[k] = 0;
      events[hit_event_ptr[k]].stream_first[k] = $realtime;
      events[hit_event_ptr[k]].ring_held[k] = hold_kept[k];
      if (follow_readout[k] && hit_event_ptr[k ^ 4] - trk_event_ptr >= 256) far_partner_starts++;
    end
    if (hit_active[k] && hit_event_ptr[k] == hold_event && hit_word_ptr[k] == hold_word[k]) begin
      hit_valid[k] = 0;
      hit_data[k] = rand32();
      return;
    end
    if (hit_active[k]) begin
      ev = events[hit_event_ptr[k]];
      hit_valid[k] = 1;
      hit_data[k] = ev.words[k][hit_word_ptr[k]];
      if (!hit_data[k][31]) hits_since_sys_reset++;
      hit_word_ptr[k]++;
      if (hit_word_ptr[k] == ev.words[k].size()) begin
        ev.stream_last[k] = $realtime;
        ev.stream_done[k] = 1;
        hit_active[k] = 0;
        hit_event_ptr[k]++;
      end
    end else begin
      hit_valid[k] = 0;
      hit_data[k] = rand32();
    end
  endtask

  always @(posedge clk_sys) begin
    #1;
    follow_hold();
    for (int k = 0; k < 8; k++) drive_stream(k);
  end

  function automatic bit inputs_sent();
    if (trk_event_ptr < events.size()) return 0;
    for (int k = 0; k < 8; k++) if (hit_event_ptr[k] < events.size()) return 0;
    return 1;
  endfunction

  // readout sink and monitor

  int ready_mode = 0;
  int ready_percent = 100;
  int mon_next = 0;
  int trailers_received = 0;
  int trailers_since_core_reset = 0;
  int doublets_received = 0;
  realtime last_ro_time = 0;
  bit ro_last_valid = 0;
  bit ro_last_ready = 0;
  logic [63:0] ro_last_data;
  realtime ro_reset_seen = -1.0e9;

  task automatic readout_word(logic [63:0] word);
    int index = -1;
    roi_event ev;
    for (int i = mon_next; i < events.size() && i < mon_next + 128; i++) begin
      if (events[i].tag == word[63:56]) begin
        index = i;
        break;
      end
    end
    last_ro_time = $realtime;
    if (index < 0) begin
      fail($sformatf("readout word %016x belongs to no open event (%0d of %0d closed)", word,
                     mon_next, events.size()));
      return;
    end
    mon_next = index;
    ev = events[index];
    if (word[55]) begin
      ev.has_trailer = 1;
      ev.trailer = word;
      ev.trailer_time = $realtime;
      mon_next = index + 1;
      trailers_received++;
      trailers_since_core_reset++;
    end else begin
      ev.got.push_back(word);
      doublets_received++;
    end
  endtask

  always @(negedge rst_ro_n or negedge rst_core_n) ro_reset_seen = $realtime;

  // output checks start once the power-on resets have acted
  bit monitors_on = 0;

  always @(posedge clk_ro) begin
    if (ro_valid && ro_ready) readout_word(ro_data);

    if (monitors_on && !rst_ro_n && ro_valid) fail("ro_valid high while rst_ro_n is asserted");
    if (monitors_on && !rst_core_n && ro_valid && $realtime - ro_reset_seen > 5 * RO_PERIOD)
      fail("ro_valid high while rst_core_n is asserted");

    // a word on offer must stay until taken, except when a reset clears the buffer
    if (monitors_on && ro_last_valid && !ro_last_ready && rst_ro_n && rst_core_n &&
        $realtime - ro_reset_seen > 6 * RO_PERIOD) begin
      if (!ro_valid) fail("ro_valid fell before the word was taken");
      else if (ro_data !== ro_last_data)
        fail($sformatf("ro_data changed from %016x to %016x while waiting", ro_last_data, ro_data));
    end
    ro_last_valid = ro_valid;
    ro_last_ready = ro_ready;
    ro_last_data = ro_data;

    #1;
    case (ready_mode)
      0: ro_ready = 1;
      1: ro_ready = chance(ready_percent);
      default: ro_ready = 0;
    endcase
  end

  // track link in reset

  realtime sys_side_core_reset = -1.0e9;

  always @(negedge rst_core_n) sys_side_core_reset = $realtime;

  always @(posedge clk_sys) begin
    if (monitors_on && !rst_core_n && trk_ready && trk_valid)
      note($sformatf("track word taken %0.1f ns after rst_core_n was asserted",
                     $realtime - sys_side_core_reset));
    if (monitors_on && !rst_sys_n && trk_ready) fail("trk_ready high while rst_sys_n is asserted");
    if (monitors_on && !rst_core_n && trk_ready && $realtime - sys_side_core_reset > 5 * SYS_PERIOD)
      fail("trk_ready high while rst_core_n is asserted");
  end

  // every output comes from a register, so it moves only on its own clock edge or a reset
  realtime sys_edge = -1.0;
  realtime ro_edge = -1.0;
  realtime cfg_edge = -1.0;
  realtime sys_reset_edge = -1.0;
  realtime ro_reset_edge = -1.0;
  realtime cfg_reset_edge = -1.0;

  always @(posedge clk_sys) sys_edge = $realtime;
  always @(posedge clk_ro) ro_edge = $realtime;
  always @(posedge clk_cfg) cfg_edge = $realtime;
  // only the port's own domain reset may move it between clock edges: a reset of the other side
  // of a crossing reaches the port through a synchronizer
  always @(posedge rst_sys_n or negedge rst_sys_n) sys_reset_edge = $realtime;
  always @(posedge rst_ro_n or negedge rst_ro_n) ro_reset_edge = $realtime;
  always @(posedge rst_cfg_n or negedge rst_cfg_n) cfg_reset_edge = $realtime;

  function automatic bit on_edge(realtime changed, realtime clock_edge, realtime reset_edge);
    return changed - clock_edge < 0.0005 && clock_edge - changed < 0.0005 ||
           changed - reset_edge < 0.0005 && reset_edge - changed < 0.0005;
  endfunction

  always @(trk_ready) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (monitors_on && !on_edge(changed, sys_edge, sys_reset_edge)) fail("trk_ready changed away from a clk_sys edge");
  end

  always @(ro_valid or ro_data) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (monitors_on && !on_edge(changed, ro_edge, ro_reset_edge))
      fail("ro_valid or ro_data changed away from a clk_ro edge");
  end

  always @(cfg_ack or cfg_rdata) begin
    realtime changed;
    changed = $realtime;
    #0.001;
    if (monitors_on && !on_edge(changed, cfg_edge, cfg_reset_edge))
      fail("cfg_ack or cfg_rdata changed away from a clk_cfg edge");
  end

  // register port protocol

  int cfg_cycle = 0;
  int cfg_req_cycle = 0;
  bit cfg_last_req = 0;
  bit cfg_last_ack = 0;
  int cfg_min_latency = 1000;
  int cfg_max_latency = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle++;
    if (cfg_req && !cfg_last_req) cfg_req_cycle = cfg_cycle;
    if (monitors_on && !cfg_ack && cfg_rdata != 0)
      fail($sformatf("cfg_rdata is %08x without cfg_ack", cfg_rdata));
    if (monitors_on && cfg_ack && !rst_cfg_n) fail("cfg_ack while rst_cfg_n is asserted");
    if (monitors_on && cfg_ack && cfg_last_ack) fail("cfg_ack high for more than one cycle");
    if (monitors_on && cfg_ack && !cfg_req) fail("cfg_ack without a request");
    if (cfg_ack && cfg_req) begin
      if (cfg_cycle - cfg_req_cycle < 2)
        fail($sformatf("cfg_ack %0d cycles after the request", cfg_cycle - cfg_req_cycle));
      if (cfg_cycle - cfg_req_cycle < cfg_min_latency) cfg_min_latency = cfg_cycle - cfg_req_cycle;
      if (cfg_cycle - cfg_req_cycle > cfg_max_latency) cfg_max_latency = cfg_cycle - cfg_req_cycle;
    end
    cfg_last_req = cfg_req;
    cfg_last_ack = cfg_ack;
  end

  // one process owns the register port, which keeps the simulator from copying
  // the handshake into every caller
  bit reg_go = 0;
  bit reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  initial begin
    realtime start;
    forever begin
      wait (reg_go);
      @(posedge clk_cfg);
      #1;
      cfg_req = 1;
      cfg_we = reg_write;
      cfg_addr = reg_addr;
      cfg_wdata = reg_wdata;
      start = $realtime;
      reg_rdata = '0;
      forever begin
        @(posedge clk_cfg);
        if (cfg_ack) begin
          reg_rdata = cfg_rdata;
          break;
        end
        if ($realtime - start > 20000.0) begin
          fail($sformatf("no cfg_ack for access (write %0d) to address %02x", reg_write, reg_addr));
          break;
        end
      end
      #1;
      cfg_req = 0;
      cfg_we = 1'(rand32());
      cfg_addr = 8'(rand32());
      cfg_wdata = rand32();
      @(posedge clk_cfg);
      reg_go = 0;
    end
  end

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] rdata);
    while (reg_go) @(posedge clk_cfg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_go = 1;
    wait (!reg_go);
    rdata = reg_rdata;
  endtask

  function automatic bit is_config_register(logic [7:0] addr);
    return addr >= ADDR_RADIUS_A && addr <= ADDR_MATCH;
  endfunction

  function automatic logic [31:0] rw_mask(logic [7:0] addr);
    case (addr)
      ADDR_CTRL: return 32'h0000_0001;
      ADDR_RADIUS_A, ADDR_RADIUS_B: return 32'h0000_FFFF;
      ADDR_WINDOW_A, ADDR_WINDOW_B: return 32'h0000_3FFF;
      ADDR_MATCH: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic config_t image_config();
    return config_from_registers(reg_image[2], reg_image[3], reg_image[4], reg_image[5],
                                 reg_image[6]);
  endfunction

  // every track not yet closed on the readout may now use the newest set
  function automatic void open_config(config_t c);
    cfg_hist.push_back(c);
    cfg_max = cfg_hist.size() - 1;
    for (int e = mon_next; e < events.size(); e++)
      foreach (events[e].opt_hi[i]) events[e].opt_hi[i] = cfg_max;
  endfunction

  function automatic void reset_image();
    for (int a = 0; a < 16; a++) reg_image[a] = '0;
    reg_image[2] = 32'h0000_0400;
    reg_image[3] = 32'h0000_0C00;
    reg_image[4] = 32'h0000_0810;
    reg_image[5] = 32'h0000_0810;
    reg_image[6] = 32'h0000_0044;
  endfunction

  task automatic cfg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    logic [31:0] old;
    bit changed;
    old = reg_image[addr[3:0]];
    changed = 0;
    if (rw_mask(addr) != 0 && addr < 16) begin
      reg_image[addr[3:0]] = data & rw_mask(addr);
      changed = is_config_register(addr) && reg_image[addr[3:0]] != old;
    end
    if (changed) open_config(image_config());
    cfg_access(1, addr, data, rdata);

    // a second write is acknowledged only once the core has taken the first
    if (changed) begin
      cfg_access(1, addr, data, rdata);
      cfg_min = cfg_max;
    end
  endtask

  task automatic cfg_read(logic [7:0] addr, output logic [31:0] data);
    cfg_access(0, addr, '0, data);
  endtask

  task automatic expect_register(logic [7:0] addr, logic [31:0] value);
    logic [31:0] data;
    cfg_read(addr, data);
    if (data !== value) fail($sformatf("register %02x reads %08x, expected %08x", addr, data, value));
  endtask

  task automatic write_config(config_t c);
    cfg_write(ADDR_RADIUS_A, {16'h0, c.radius_a});
    cfg_write(ADDR_RADIUS_B, {16'h0, c.radius_b});
    cfg_write(ADDR_WINDOW_A, window_register(c.half_col_a, c.half_row_a));
    cfg_write(ADDR_WINDOW_B, window_register(c.half_col_b, c.half_row_b));
    cfg_write(ADDR_MATCH, match_register(c));
  endtask

  task automatic wait_status(bit full);
    logic [31:0] data;
    realtime start = $realtime;
    forever begin
      cfg_read(ADDR_STATUS, data);
      if (data === (full ? STATUS_FULL : STATUS_REDUCED)) break;
      if (data !== STATUS_FULL && data !== STATUS_REDUCED && data !== 32'h4)
        fail($sformatf("STATUS reads %08x", data));
      if ($realtime - start > 30000.0) begin
        fail($sformatf("STATUS stays %08x, expected %08x", data, full ? STATUS_FULL : STATUS_REDUCED));
        break;
      end
    end
  endtask

  task automatic set_rate(bit full);
    cfg_write(ADDR_CTRL, {31'd0, full});
    wait_status(full);
  endtask

  // trk_ready stays low only while the port buffer and the track buffer are both full, and a core that
  // takes nothing for a long run of cycles leaves the last words taken on the link in them
  task automatic wait_track_buffer_full(int cycles);
    int low = 0;
    realtime start = $realtime;
    while (low < cycles) begin
      @(posedge clk_sys);
      low = trk_ready ? 0 : low + 1;
      if ($realtime - start > 40000.0) begin
        fail("the track buffer never filled");
        return;
      end
    end
  endtask

  function automatic void mark_buffered(int count);
    int e;
    int w;
    for (int i = accepted_event.size() - count; i < accepted_event.size(); i++) begin
      if (i < 0) continue;
      e = accepted_event[i];
      w = accepted_word[i];
      if (w < events[e].tracks.size()) events[e].buffered[w] = 1;
    end
    note($sformatf("last %0d words taken on the link are in the track buffer, up to event %0d word %0d",
                   count, accepted_event[$], accepted_word[$]));
  endfunction

  // CTRL changes on the clk_cfg edge that raises its acknowledge
  realtime ctrl_changed = -1.0;

  always @(posedge cfg_ack) if (reg_write && reg_addr == ADDR_CTRL) ctrl_changed = $realtime;

  // every time clk_core can have stopped for a switch, and every restart of clk_pll
  realtime ctrl_changes[$];
  realtime pll_starts[$];

  always @(posedge cfg_ack) if (reg_write && reg_addr == ADDR_CTRL) ctrl_changes.push_back($realtime);
  always @(negedge rst_cfg_n) ctrl_changes.push_back($realtime);
  always @(posedge pll_running) pll_starts.push_back($realtime);

  // after rate_full is cleared, the pll select falls on the third falling clk_pll edge and the sys
  // select rises on the third falling clk_sys edge after that, so clk_core is still stopped for a
  // clk_sys cycle after the first of those edges
  task automatic wait_core_paused(realtime since);
    wait (ctrl_changed > since);
    repeat (3) @(negedge clk_pll);
    @(negedge clk_sys);
  endtask

  // stimulus

  function automatic roi_event open_event();
    roi_event ev = new(next_tag);
    next_tag++;
    ev.draw_idents(rng);
    return ev;
  endfunction

  function automatic void append_event(roi_event ev);
    ev.open_options();
    ev.index = events.size();
    if (ev.index == 0)
      for (int k = 0; k < 8; k++) extra_trailers[k].push_back(ev.tag - 8'd1);
    events.push_back(ev);
  endfunction

  function automatic void close_event(roi_event ev);
    ev.close(rng);
    append_event(ev);
  endfunction

  function automatic void add_workload(int count, config_t c, int per_sector, int tenths,
                                       int cloud);
    roi_event ev;
    for (int n = 0; n < count; n++) begin
      ev = open_event();
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < per_sector; i++) void'(ev.add_random_track(rng, c, s, cloud));
      ev.add_background(rng, c, tenths);
      close_event(ev);
    end
  endfunction

  function automatic void add_loaded_event(config_t c, int load0, int load1, int load2, int load3,
                                           int cloud);
    roi_event ev = open_event();
    int load [4];
    load[0] = load0;
    load[1] = load1;
    load[2] = load2;
    load[3] = load3;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < load[s]; i++) void'(ev.add_random_track(rng, c, s, cloud));
    ev.add_background(rng, c, 30);
    close_event(ev);
  endfunction

  // resets

  bit trk_low_after_cfg_reset = 0;

  always @(posedge clk_sys) if (!trk_ready) trk_low_after_cfg_reset = 1;

  task automatic pulse_reset(reset_kind_t kind, int cycles);
    realtime period;
    case (kind)
      RESET_SYS: period = SYS_PERIOD;
      RESET_CORE: period = SYS_PERIOD;
      RESET_RO: period = RO_PERIOD;
      default: period = CFG_PERIOD;
    endcase
    #(real'(rand_range(0, 9999)) * period / 10000.0);
    reset_now(kind, real'(cycles) * period + real'(rand_range(0, 9999)) * period / 10000.0);
  endtask

  task automatic reset_now(reset_kind_t kind, realtime width);
    reset_record_t r;
    r.kind = kind;
    r.asserted = $realtime;
    r.first_open = mon_next;
    r.first_event = -1;
    r.first_word = -1;
    case (kind)
      RESET_SYS: begin
        hits_reset = 1;
        rst_sys_n = 0;
        tracks_since_sys_reset = 0;
        hits_since_sys_reset = 0;
        sys_reset_time = $realtime;
        if (rst_core_n) judge_hold();
      end
      RESET_CORE: begin
        hits_reset = 1;
        rst_core_n = 0;
        trailers_since_core_reset = 0;
      end
      RESET_RO: rst_ro_n = 0;
      default: begin
        rst_cfg_n = 0;
        reset_image();
        trk_low_after_cfg_reset = 0;
        if (!same_config(cfg_hist[cfg_max], image_config())) open_config(image_config());
      end
    endcase
    note($sformatf("%s asserted", kind.name()));
    #(width);
    case (kind)
      RESET_SYS: begin
        rst_sys_n = 1;
        sys_released = $realtime;
      end
      RESET_CORE: begin
        rst_core_n = 1;
        // a start, with rst_sys_n low as well, clears the leads instead
        if (rst_sys_n && sys_released < r.asserted) judge_hold();
      end
      RESET_RO: rst_ro_n = 1;
      default: rst_cfg_n = 1;
    endcase
    r.released = $realtime;
    r.sys_period = capture_clock ? SCAN_PERIOD : SYS_PERIOD;
    r.core_period = capture_clock ? SCAN_PERIOD : reg_image[ADDR_CTRL][0] ? PLL_PERIOD : SYS_PERIOD;
    r.core_stopped = reg_image[ADDR_CTRL][0] && !pll_running;
    resets.push_back(r);
    if (kind == RESET_SYS || kind == RESET_CORE) watch_first_track = 1;
    note($sformatf("%s released", kind.name()));
  endtask

  // waiting

  task automatic wait_event_started(int index);
    while (index >= events.size()) @(posedge clk_sys);
    while (!events[index].started) @(posedge clk_sys);
  endtask

  task automatic wait_trailers(int index, realtime quiet);
    last_ro_time = $realtime;
    while (mon_next <= index && $realtime - last_ro_time < quiet) @(posedge clk_ro);
  endtask

  task automatic drain(realtime quiet);
    while (!inputs_sent()) @(posedge clk_sys);
    wait_trailers(events.size() - 1, quiet);
    repeat (40) @(posedge clk_cfg);
  endtask

  task automatic sys_cycles(int n);
    repeat (n) @(posedge clk_sys);
  endtask

  // checking

  function automatic bit equal_words(logic [63:0] a[$], logic [63:0] b[$]);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] !== b[i]) return 0;
    return 1;
  endfunction

  // sorted multisets
  function automatic bit subset_words(logic [63:0] part[$], logic [63:0] whole[$]);
    int j = 0;
    foreach (part[i]) begin
      while (j < whole.size() && whole[j] < part[i]) j++;
      if (j >= whole.size() || whole[j] !== part[i]) return 0;
      j++;
    end
    return 1;
  endfunction

  typedef logic [63:0] queue_words_t[$];

  function automatic void join_meet(logic [63:0] a[$], logic [63:0] b[$], output logic [63:0] both[$],
                                    output logic [63:0] either[$]);
    int i = 0;
    int j = 0;
    both.delete();
    either.delete();
    while (i < a.size() || j < b.size()) begin
      if (j >= b.size() || (i < a.size() && a[i] < b[j])) begin
        either.push_back(a[i]);
        i++;
      end else if (i >= a.size() || b[j] < a[i]) begin
        either.push_back(b[j]);
        j++;
      end else begin
        either.push_back(a[i]);
        both.push_back(a[i]);
        i++;
        j++;
      end
    end
  endfunction

  function automatic queue_words_t join_words(logic [63:0] a[$], logic [63:0] b[$]);
    logic [63:0] both[$];
    logic [63:0] either[$];
    join_meet(a, b, both, either);
    return either;
  endfunction

  function automatic queue_words_t meet_words(logic [63:0] a[$], logic [63:0] b[$]);
    logic [63:0] both[$];
    logic [63:0] either[$];
    join_meet(a, b, both, either);
    return both;
  endfunction

  function automatic config_t tolerances_from(config_t windows, config_t tolerances);
    config_t c = windows;
    c.tol_row = tolerances.tol_row;
    c.tol_col = tolerances.tol_col;
    return c;
  endfunction

  function automatic string words_text(logic [63:0] q[$]);
    string text = "";
    foreach (q[i]) begin
      if (i == 4) begin
        text = {text, " ..."};
        break;
      end
      text = {text, $sformatf(" %016x", q[i])};
    end
    if (q.size() == 0) text = " none";
    return text;
  endfunction

  function automatic string config_text(config_t c);
    return $sformatf("%04x %04x %08x %08x %08x", c.radius_a, c.radius_b,
                     window_register(c.half_col_a, c.half_row_a),
                     window_register(c.half_col_b, c.half_row_b), match_register(c));
  endfunction

  // enough to repeat the case in the Python model
  function automatic void describe_track(roi_event ev, int t);
    $display("  track %02x: curv %04x phi %04x z0 %04x cot %04x, configurations %0d to %0d",
             ev.tracks[t].ident, ev.tracks[t].curv, ev.tracks[t].phi, ev.tracks[t].z0,
             ev.tracks[t].cot, ev.opt_lo[t], ev.opt_hi[t]);
    for (int o = ev.opt_lo[t]; o <= ev.opt_hi[t]; o++)
      $display("  configuration %0d: %s", o, config_text(cfg_hist[o]));
  endfunction

  int seen_split = 0;
  int seen_empty_b = 0;
  int seen_two_banks = 0;
  int seen_cand_full = 0;
  int seen_bin_full = 0;
  int seen_row_end = 0;

  function automatic void count_cases(roi_event ev, int t, sector_store stores[4]);
    window_t w[4];
    config_t c = cfg_hist[ev.opt_hi[t]];
    track_outcome out;
    route(ev.tracks[t], c, w);
    out = track_output(ev.tag, ev.tracks[t], c, stores);
    for (int s = 0; s < 4; s++) begin
      if (!w[s].valid) continue;
      if (w[s].split) seen_split++;
      if (w[s].empty_b) seen_empty_b++;
      if (w[s].a_row_lo >> 6 != w[s].a_row_hi >> 6 && out.words.size() > 0) seen_two_banks++;
      if (w[s].a_row_lo == 0 || w[s].a_row_hi == 1023) seen_row_end++;
      if (out.cand_full[s]) seen_cand_full++;
      if (out.bin_full[s]) seen_bin_full++;
    end
  endfunction

  int events_checked = 0;
  int events_clean = 0;
  int events_with_drops = 0;
  longint expected_lost = 0;
  longint drop_low = 0;
  longint drop_high = 0;
  longint clean_lost = 0;

  function automatic void check_event(roi_event ev);
    sector_store stores [4];
    logic [63:0] mine[$];
    logic [63:0] want[$];
    logic [63:0] upper[$];
    logic [63:0] lower[$];
    logic [63:0] other[$];
    track_outcome later;
    logic [63:0] part[$];
    track_outcome out;
    logic [3:0] flagged;
    logic [3:0] routed;
    logic [3:0] looked;
    logic [3:0] track_looked;
    window_t w[4];
    bit ok;
    bit any;
    bit cand_low = 0;
    bit cand_high = 0;
    bit bin_low = 0;
    bit bin_high = 0;
    bit track_cand;
    bit track_bin;
    bit cand_and;
    bit cand_or;
    bit bin_and;
    bit bin_or;
    bit known;
    string where;
    string detail;

    where = $sformatf("event %02x (number %0d, trailer at %0.1f ns)", ev.tag, ev.index, ev.trailer_time);
    ev.fill_stores(stores);
    events_checked++;

    flagged = ev.has_trailer ? (ev.trailer[38:35] | ev.trailer[34:31]) : 4'h0;
    if (ev.has_trailer && flagged != 0) events_with_drops++;

    // sectors where a track has a window, and where every configuration it may use reads both layers
    routed = '0;
    looked = '0;
    foreach (ev.tracks[t]) begin
      track_looked = '1;
      for (int o = ev.opt_lo[t]; o <= ev.opt_hi[t]; o++) begin
        route(ev.tracks[t], cfg_hist[o], w);
        for (int s = 0; s < 4; s++) begin
          routed[s] |= w[s].valid;
          track_looked[s] &= w[s].valid && !w[s].empty_b;
        end
      end
      looked |= track_looked;
    end

    foreach (ev.got[i]) begin
      if (ev.got[i][4:3] != 0) fail($sformatf("%s: doublet %016x has reserved bits set", where, ev.got[i]));
      known = 0;
      foreach (ev.tracks[t]) if (ev.tracks[t].ident == ev.got[i][54:47]) known = 1;
      if (!known) fail($sformatf("%s: doublet %016x names no track of the event", where, ev.got[i]));
    end

    foreach (ev.tracks[t]) begin
      count_cases(ev, t, stores);
      mine.delete();
      foreach (ev.got[i]) if (ev.got[i][54:47] == ev.tracks[t].ident) mine.push_back(ev.got[i]);
      mine.sort();
      if (ev.buffered[t] && mine.size() != 0)
        fail($sformatf("%s, track %02x: in the track buffer when rst_sys_n emptied it, yet received%s", where,
                       ev.tracks[t].ident, words_text(mine)));
      any = 0;
      cand_and = 1;
      cand_or = 0;
      bin_and = 1;
      bin_or = 0;
      for (int o = ev.opt_lo[t]; o <= ev.opt_hi[t]; o++) begin
        out = track_output(ev.tag, ev.tracks[t], cfg_hist[o], stores);
        want.delete();
        track_cand = 0;
        track_bin = 0;
        foreach (out.words[i]) begin
          if (ev.droppable && flagged[out.word_sector[i]]) continue;
          want.push_back(out.words[i]);
        end
        for (int s = 0; s < 4; s++) begin
          if (ev.droppable && flagged[s]) continue;
          track_cand |= out.cand_full[s];
          track_bin |= out.bin_full[s];
        end
        want.sort();

        // tolerances reach the partitions as a static bus, so a track can use any later set per hit
        upper = want;
        lower = want;
        for (int q = o + 1; q <= ev.opt_hi[t]; q++) begin
          later = track_output(ev.tag, ev.tracks[t], tolerances_from(cfg_hist[o], cfg_hist[q]), stores);
          other.delete();
          foreach (later.words[i]) begin
            if (ev.droppable && flagged[later.word_sector[i]]) continue;
            other.push_back(later.words[i]);
          end
          other.sort();
          upper = join_words(upper, other);
          lower = meet_words(lower, other);
        end
        ok = ev.lossy ? subset_words(mine, upper) : subset_words(mine, upper) && subset_words(lower, mine);

        if (ok && (ev.exact_mask[t] | ev.lost_mask[t]) != 0) begin
          for (int s = 0; s < 4; s++) begin
            part.delete();
            foreach (mine[i]) if (mine[i][46:45] == s) part.push_back(mine[i]);
            // a sector that a droppable event shows dropped must give nothing, which the subset above holds
            if (ev.exact_mask[t][s] && !(ev.droppable && flagged[s])) begin
              want.delete();
              foreach (out.words[i]) if (out.word_sector[i] == s) want.push_back(out.words[i]);
              want.sort();
              if (!equal_words(part, want)) ok = 0;
            end
            if (ev.lost_mask[t][s] && out.read[s]) begin
              if (part.size() != 0) ok = 0;
              if (ev.has_trailer && !flagged[s]) ok = 0;
            end
          end
        end

        if (ok) begin
          any = 1;
          cand_and &= track_cand;
          cand_or |= track_cand;
          bin_and &= track_bin;
          bin_or |= track_bin;
        end
      end
      if (!any) begin
        out = track_output(ev.tag, ev.tracks[t], cfg_hist[ev.opt_hi[t]], stores);
        want.delete();
        foreach (out.words[i])
          if (!ev.lost_mask[t][out.word_sector[i]] && !(ev.droppable && flagged[out.word_sector[i]]))
            want.push_back(out.words[i]);
        want.sort();
        detail = "";
        if ((ev.exact_mask[t] | ev.lost_mask[t]) != 0) detail = " (taken after the reset)";
        for (int s = 0; s < 4; s++)
          if (ev.lost_mask[t][s] && out.read[s] && ev.has_trailer && !flagged[s])
            detail = {detail, $sformatf(" (its hits in sector %0d were lost, yet trailer %016x shows no drop there)", s,
                                        ev.trailer)};
        if (ev.opt_lo[t] != ev.opt_hi[t]) detail = {detail, " (or another configuration)"};
        fail($sformatf("%s, track %02x%s: received%s, expected%s", where, ev.tracks[t].ident,
                       detail, words_text(mine), words_text(want)));
        describe_track(ev, t);
      end
      if (any) begin
        cand_low |= cand_and;
        cand_high |= cand_or;
        bin_low |= bin_and;
        bin_high |= bin_or;
      end
    end

    // hits that HIT_DROPS must count, as a range where drop flags leave it open
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < 2; l++) begin
        if (flagged[s]) begin
          drop_high += ev.hit_count(l * 4 + s);
          drop_low += ev.trailer[l == 0 ? 35 + s : 31 + s] ? ev.hit_count(l * 4 + s) : stores[s].lost[l];
        end else if (ev.quiet_drops && !looked[s] && !ev.ring_free[l * 4 + s]) begin
          drop_high += ev.hit_count(l * 4 + s);
          drop_low += stores[s].lost[l];
        end else begin
          drop_high += stores[s].lost[l];
          drop_low += stores[s].lost[l];
        end
      end
    end

    if (!ev.lossy) begin
      known = 1;
      for (int k = 0; k < 8; k++) if (ev.stream_first[k] < sys_reset_time) known = 0;
      if (known) for (int x = 0; x < 4; x++) clean_lost += stores[x].lost[0] + stores[x].lost[1];
    end

    if (!ev.has_trailer) begin
      if (!ev.lossy || ev.trailer_needed) fail($sformatf("%s: no event trailer", where));
      return;
    end

    if (ev.trailer[28:0] != 0) fail($sformatf("%s: trailer %016x has reserved bits set", where, ev.trailer));

    // ring rule
    for (int k = 0; k < 8; k++)
      if (ev.ring_free[k] && ev.trailer[k < 4 ? 35 + k : 27 + k])
        fail($sformatf("%s: trailer %016x drops the event in layer %s of sector %0d, yet its ring had a free slot when the first word arrived",
                       where, ev.trailer, k < 4 ? "A" : "B", k % 4));
    for (int k = 0; k < 8; k++) begin
      if (!ev.ring_held[k]) continue;
      if (ev.ring_free[k])
        fail($sformatf("%s: the bench finds both a free slot and the writers' hold in layer %s of sector %0d", where,
                       k < 4 ? "A" : "B", k % 4));
      if (looked[k % 4] && !ev.trailer[k < 4 ? 35 + k : 27 + k])
        fail($sformatf("%s: trailer %016x shows no drop in layer %s of sector %0d, yet that layer had closed %0d or more events past the track link from the clear of the rings to the event's first word",
                       where, ev.trailer, k < 4 ? "A" : "B", k % 4, HOLD_LEAD + 2));
    end
    if (ev.quiet_drops)
      for (int s = 0; s < 4; s++)
        if (flagged[s] && !routed[s])
          fail($sformatf("%s: trailer %016x shows a drop in sector %0d, where no track of the event has a window",
                         where, ev.trailer, s));
    if ((!ev.lossy || ev.lossy_count_ok) && ev.trailer[54:39] != ev.got.size())
      fail($sformatf("%s: trailer %016x counts %0d doublets, %0d received", where, ev.trailer,
                     ev.trailer[54:39], ev.got.size()));
    if (!ev.lossy && !ev.droppable && flagged != 0)
      fail($sformatf("%s: trailer %016x shows a drop", where, ev.trailer));
    if (!ev.lossy) begin
      if (ev.trailer[30] < cand_low || ev.trailer[30] > cand_high)
        fail($sformatf("%s: trailer %016x cand_full should be %0d", where, ev.trailer, cand_low));
      if (ev.trailer[29] < bin_low || ev.trailer[29] > bin_high)
        fail($sformatf("%s: trailer %016x bin_full should be %0d", where, ev.trailer, bin_low));
    end
    if (!ev.lossy) events_clean++;

  endfunction

  function automatic bit writer_reset(int r);
    return resets[r].kind == RESET_SYS || resets[r].kind == RESET_CORE;
  endfunction

  // latest acknowledge of the hit writers after reset r. It is counted from the end of both resets, or from the
  // return of clk_pll when clk_core waits for it, and every switch that can stop clk_core meanwhile adds its
  // stop and the slower clk_core period.
  function automatic realtime writer_settled(int r);
    realtime from = resets[r].released;
    realtime restart = 1.0e15;
    realtime span;
    int stops = 0;
    foreach (resets[q])
      if (q != r && writer_reset(q) && resets[q].asserted <= from && resets[q].released > from)
        from = resets[q].released;
    if (resets[r].core_stopped) begin
      foreach (pll_starts[i])
        if (pll_starts[i] >= resets[r].released && pll_starts[i] < restart) restart = pll_starts[i];
      if (restart + SWITCH_STOP > from) from = restart + SWITCH_STOP;
    end
    span = real'(WRITER_SYS_CYCLES) * resets[r].sys_period + real'(WRITER_CORE_CYCLES) * resets[r].core_period;
    foreach (ctrl_changes[i])
      if (ctrl_changes[i] + SWITCH_STOP > from && ctrl_changes[i] < from + span) begin
        stops++;
        span = real'(WRITER_SYS_CYCLES) * resets[r].sys_period + real'(WRITER_CORE_CYCLES) * SYS_PERIOD +
               real'(stops) * SWITCH_STOP;
      end
    return from + span;
  endfunction

  // stream words are driven just after a clk_sys edge and transferred on the next one
  function automatic realtime transferred(realtime driven);
    return driven + SYS_PERIOD - 1.0;
  endfunction

  // a writer drops everything up to the first trailer after its acknowledge, which can be the trailer of an
  // event that the track link leaves out
  function automatic int writer_clean_from(int k, realtime settled);
    realtime closed = 1.0e15;
    int from = events.size();
    for (int e = 0; e < events.size(); e++) begin
      if (events[e].stream_done[k] && transferred(events[e].stream_last[k]) > settled) begin
        from = e + 1;
        closed = events[e].stream_last[k];
        break;
      end
    end
    foreach (extra_sent[k][i]) begin
      if (transferred(extra_sent[k][i]) > settled) begin
        if (extra_sent[k][i] < closed) from = extra_before[k][i];
        break;
      end
    end
    return from;
  endfunction

  function automatic void classify();
    int rec;
    int first;
    int e;
    int clean_from [8];
    bit found;
    roi_event ev;
    foreach (resets[r]) begin
      if (resets[r].kind == RESET_CFG) continue;
      first = resets[r].first_open;
      rec = first;

      if (resets[r].kind == RESET_RO) begin
        for (e = first; e < events.size(); e++) begin
          found = events[e].started && events[e].first_accept >= resets[r].asserted;
          for (int k = 0; k < 8; k++)
            if (!events[e].stream_done[k] || events[e].stream_first[k] < resets[r].asserted) found = 0;
          if (found) break;
        end
        rec = e;
      end else begin
        for (int k = 0; k < 8; k++) begin
          clean_from[k] = writer_clean_from(k, writer_settled(r));
          rec = max2(rec, clean_from[k]);
        end
        for (e = first; e < events.size(); e++)
          if (events[e].started && events[e].first_accept >= resets[r].released) break;
        rec = max2(rec, e);
      end

      for (e = first; e < rec && e < events.size(); e++) begin
        ev = events[e];
        ev.lossy = 1;
        if (resets[r].kind != RESET_SYS) ev.lossy_count_ok = 0;
        if (ev.eoe_done && ev.eoe_accept >= resets[r].released) ev.trailer_needed = 1;
      end
      note($sformatf("%s: events %0d to %0d may lose data, %0d events follow", resets[r].kind.name(),
                     first, rec - 1, events.size() - rec));
      if (events.size() - rec < 4)
        fail($sformatf("%s: fewer than four events after recovery, so recovery is not shown",
                       resets[r].kind.name()));

      // tracks taken after the reset are judged sector by sector
      if (resets[r].kind == RESET_RO) continue;
      for (e = first; e < rec && e < events.size(); e++) begin
        ev = events[e];
        foreach (ev.tracks[t]) begin
          if (ev.track_accept[t] < resets[r].released) continue;
          for (int s = 0; s < 4; s++) begin
            ev.exact_mask[t][s] = e >= clean_from[s] && e >= clean_from[4 + s];
            for (int l = 0; l < 2; l++)
              if (ev.stream_done[l * 4 + s] && ev.stream_last[l * 4 + s] < resets[r].released)
                ev.lost_mask[t][s] = 1;
          end
        end
      end
      e = resets[r].first_event;
      if (e >= 0) note($sformatf("first word after %s: event %0d word %0d", resets[r].kind.name(), e,
                                 resets[r].first_word));
    end
  endfunction

  function automatic void dump_event(roi_event ev);
    $display("e %02x %0d", ev.tag, ev.tracks.size());
    foreach (ev.tracks[t])
      $display("t %02x %04x %04x %04x %04x", ev.tracks[t].ident, ev.tracks[t].curv,
               ev.tracks[t].phi, ev.tracks[t].z0, ev.tracks[t].cot);
    for (int k = 0; k < 8; k++)
      foreach (ev.words[k][i]) $display("h %0d %08x", k, ev.words[k][i]);
  endfunction

  // an event that a writer can still discard after a reset is judged by the rules of that reset instead
  function automatic void settle_held();
    int clean_from[$];
    foreach (resets[r])
      for (int k = 0; k < 8; k++) clean_from.push_back(writer_clean_from(k, writer_settled(r)));
    foreach (events[e]) begin
      if (events[e].ring_held == 0) continue;
      for (int k = 0; k < 8; k++)
        foreach (resets[r])
          if ((resets[r].kind == RESET_CORE || resets[r].kind == RESET_SYS) &&
              resets[r].asserted < events[e].stream_first[k] && e < clean_from[8 * r + k])
            events[e].ring_held[k] = 0;
    end
  endfunction

  // one process runs the checks, which keeps the simulator from copying them into every test
  bit check_go = 0;
  int rings_from = -1;

  initial begin
    forever begin
      wait (check_go);
      if (rings_from >= 0) find_free_rings(rings_from);
      check_events();
      check_go = 0;
    end
  end

  task automatic check_all();
    check_go = 1;
    wait (!check_go);
  endtask

  task automatic check_events();
    int shown;
    classify();
    settle_held();
    if ($value$plusargs("dump_event=%d", shown) && shown < events.size()) dump_event(events[shown]);
    if ($test$plusargs("list_events"))
      foreach (events[e])
        $display("event %0d tag %02x: %0d tracks, %0d doublets, trailer %016x at %0.1f ns", e,
                 events[e].tag, events[e].tracks.size(), events[e].got.size(), events[e].trailer,
                 events[e].trailer_time);
    for (int e = 0; e < events.size(); e++) check_event(events[e]);
  endtask

  // counters read at the end of a run

  task automatic check_counters(bit tracks_exact, bit events_exact);
    logic [31:0] data;
    logic [31:0] events_read;
    repeat (8) @(posedge clk_cfg);

    // each counter is read first after the traffic, so a stale snapshot cannot pass
    cfg_read(ADDR_EVENTS, events_read);
    if (events_exact && events_read != trailers_since_core_reset)
      fail($sformatf("EVENTS reads %0d, %0d trailers were received", events_read, trailers_since_core_reset));
    if (!events_exact && events_read < trailers_since_core_reset)
      fail($sformatf("EVENTS reads %0d, but %0d trailers were received", events_read, trailers_since_core_reset));
    cfg_read(ADDR_TRACKS, data);
    if (tracks_exact && data != tracks_since_sys_reset)
      fail($sformatf("TRACKS reads %0d, %0d tracks were accepted", data, tracks_since_sys_reset));
    data = events_read;
    note($sformatf("TRACKS %0d, EVENTS %0d", tracks_since_sys_reset, data));
  endtask

  task automatic check_hit_drops();
    logic [31:0] data;
    cfg_read(ADDR_HIT_DROPS, data);
    if (hits_reset) begin
      if (data < clean_lost || data > hits_since_sys_reset)
        fail($sformatf("HIT_DROPS reads %0d, expected %0d to %0d after a reset", data, clean_lost,
                       hits_since_sys_reset));
      note($sformatf("HIT_DROPS %0d, bounds %0d to %0d", data, clean_lost, hits_since_sys_reset));
      return;
    end
    if (hit_drops_exact && data != drop_low)
      fail($sformatf("HIT_DROPS reads %0d, expected %0d", data, drop_low));
    if (!hit_drops_exact && (data < drop_low || data > drop_high))
      fail($sformatf("HIT_DROPS reads %0d, expected %0d to %0d", data, drop_low, drop_high));
    note($sformatf("HIT_DROPS %0d", data));
  endtask

  // event rate over the steady part of a run

  function automatic real event_cycles(int first, int last, realtime period);
    if (last <= first || !events[first].has_trailer || !events[last].has_trailer) begin
      fail($sformatf("no trailers to measure the event rate between events %0d and %0d", first, last));
      return 0.0;
    end
    return (events[last].trailer_time - events[first].trailer_time) / real'(last - first) / period;
  endfunction

  // startup

  task automatic start_up();
    // assert the resets after time zero, while clk_core is still stopped, because an asynchronous reset acts only on
    // its falling edge in simulation and would otherwise leave the core flops at their power-on values
    #1;
    rst_sys_n = 0;
    rst_core_n = 0;
    rst_ro_n = 0;
    rst_cfg_n = 0;
    reset_image();
    cfg_hist.delete();
    cfg_hist.push_back(default_config());
    cfg_min = 0;
    cfg_max = 0;
    clock_phase[0] = real'(rand_range(0, 8694)) / 1000.0;
    clock_phase[1] = real'(rand_range(0, 24999)) / 1000.0;
    clock_phase[2] = real'(rand_range(0, 12499)) / 1000.0;
    clock_phase[3] = real'(rand_range(0, 99999)) / 1000.0;
    clocks_on = 1;
    #(300.0 + real'(rand_range(0, 999)) / 10.0);
    rst_cfg_n = 1;
    #(real'(rand_range(0, 999)) / 10.0);
    rst_sys_n = 1;
    #(real'(rand_range(0, 999)) / 10.0);
    rst_core_n = 1;
    #(real'(rand_range(0, 999)) / 10.0);
    rst_ro_n = 1;
    monitors_on = 1;
    repeat (4) @(posedge clk_cfg);
    expect_register(ADDR_ID, ID_VALUE);
    wait_status(0);
  endtask

  task automatic finish_run();
    check_hit_drops();
    note($sformatf("%0d events checked, %0d exact, %0d with drops, %0d doublets, %0d trailers",
                   events_checked, events_clean, events_with_drops, doublets_received,
                   trailers_received));
    note($sformatf("register acknowledge after %0d to %0d cycles", cfg_min_latency, cfg_max_latency));
    note($sformatf("windows: %0d split, %0d empty_b, %0d over two bins with doublets, %0d at a row end",
                   seen_split, seen_empty_b, seen_two_banks, seen_row_end));
    note($sformatf("windows: %0d with cand_full, %0d with bin_full", seen_cand_full, seen_bin_full));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  // register map

  task automatic register_test();
    logic [7:0] unmapped [6];
    logic [7:0] addr;
    unmapped[0] = 8'h07;
    unmapped[1] = 8'h0C;
    unmapped[2] = 8'h0F;
    unmapped[3] = 8'h10;
    unmapped[4] = 8'h80;
    unmapped[5] = 8'hFF;

    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_RADIUS_A, 32'h0000_0400);
    expect_register(ADDR_RADIUS_B, 32'h0000_0C00);
    expect_register(ADDR_WINDOW_A, 32'h0000_0810);
    expect_register(ADDR_WINDOW_B, 32'h0000_0810);
    expect_register(ADDR_MATCH, 32'h0000_0044);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
    expect_register(ADDR_TRACKS, 32'h0);
    expect_register(ADDR_EVENTS, 32'h0);
    expect_register(ADDR_HIT_DROPS, 32'h0);
    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0);

    // rate_full stays clear here, so the core keeps its clock
    cfg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    expect_register(ADDR_CTRL, 32'h0);
    for (int a = ADDR_RADIUS_A; a <= ADDR_MATCH; a++) begin
      addr = 8'(a);
      cfg_write(addr, 32'hFFFF_FFFF);
      expect_register(addr, rw_mask(addr));
      cfg_write(addr, 32'h5A5A_A5A5);
      expect_register(addr, 32'h5A5A_A5A5 & rw_mask(addr));
    end

    cfg_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
    cfg_write(ADDR_TRACKS, 32'h0000_1234);
    expect_register(ADDR_TRACKS, 32'h0);
    cfg_write(ADDR_EVENTS, 32'h0000_1234);
    expect_register(ADDR_EVENTS, 32'h0);
    cfg_write(ADDR_HIT_DROPS, 32'h0000_1234);
    expect_register(ADDR_HIT_DROPS, 32'h0);
    foreach (unmapped[i]) begin
      cfg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 32'h0);
    end

    write_config(default_config());
    expect_register(ADDR_RADIUS_A, 32'h0000_0400);
    expect_register(ADDR_RADIUS_B, 32'h0000_0C00);
    expect_register(ADDR_WINDOW_A, 32'h0000_0810);
    expect_register(ADDR_WINDOW_B, 32'h0000_0810);
    expect_register(ADDR_MATCH, 32'h0000_0044);
  endtask

  task automatic expect_config(config_t c);
    expect_register(ADDR_RADIUS_A, {16'h0, c.radius_a});
    expect_register(ADDR_RADIUS_B, {16'h0, c.radius_b});
    expect_register(ADDR_WINDOW_A, window_register(c.half_col_a, c.half_row_a));
    expect_register(ADDR_WINDOW_B, window_register(c.half_col_b, c.half_row_b));
    expect_register(ADDR_MATCH, match_register(c));
  endtask

  function automatic config_t random_config();
    config_t c;
    c.radius_a = chance(20) ? 16'(-rand_range('h100, 'h1000)) : 16'(rand_range('h100, 'h1000));
    c.radius_b = chance(20) ? 16'(-rand_range('h100, 'h2000)) : 16'(rand_range('h100, 'h2000));
    c.half_col_a = chance(10) ? rand_range(0, 255) : rand_range(0, 40);
    c.half_row_a = rand_range(0, 40);
    c.half_col_b = rand_range(0, 60);
    c.half_row_b = rand_range(0, 40);
    c.tol_row = rand_range(0, 15);
    c.tol_col = rand_range(0, 15);
    return c;
  endfunction

  function automatic void pace_events(int first, realtime start, realtime spacing);
    for (int e = first; e < events.size(); e++)
      events[e].not_before = start + real'(e - first) * spacing;
  endfunction

  // full rate, back to back

  task automatic test_workload();
    config_t c = default_config();
    real cycles;
    next_tag = 8'hC8;
    set_rate(1);
    add_workload(64, c, 8, 30, 0);
    drain(20000.0);
    check_all();
    cycles = event_cycles(12, 60, PLL_PERIOD);
    $display("FIGURE event_cycles %0d", int'($ceil(cycles)));
    $display("FIGURE steady_from_ns %0d", int'(events[12].trailer_time));
    $display("FIGURE steady_to_ns %0d", int'(events[60].trailer_time));
    note($sformatf("event period %0.2f clk_pll cycles", cycles));
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_FULL);
  endtask

  // reduced rate, register map first

  task automatic test_reduced();
    config_t c = default_config();
    real cycles;
    next_tag = 8'h3A;
    register_test();
    add_workload(26, c, 8, 30, 0);
    drain(40000.0);
    check_all();
    cycles = event_cycles(6, 23, SYS_PERIOD);
    $display("reduced event_cycles %0.1f", cycles);
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
  endtask

  // clk_pll halted in reduced mode, then full rate selected, so that the mux waits for clk_pll with clk_core low
  task automatic halt_core_clock();
    logic [31:0] data;
    realtime start;
    pll_running = 0;
    cfg_write(ADDR_CTRL, 32'h1);
    start = $realtime;
    do begin
      cfg_read(ADDR_STATUS, data);
      if ($realtime - start > 10000.0) begin
        fail($sformatf("STATUS reads %08x with clk_pll stopped, expected 00000004", data));
        break;
      end
    end while (data !== 32'h4);
  endtask

  // full rate selected while clk_pll is stopped, so that clk_core stays low and every ring and close-record
  // buffer fills with eight events; the second stop starts ten records after the first, because a read
  // pointer seen one place off moves the full threshold only for some pointer values
  int pll_stop_lost[$];

  task automatic pll_stop_case(config_t c);
    int first;
    for (int stop = 0; stop < 2; stop++) begin
      wait_trailers(events.size() - 1, 20000.0);
      set_rate(0);
      halt_core_clock();

      first = events.size();
      add_workload(10, c, 1, 30, 0);
      pace_hits = 0;
      hit_stop_at = events.size();
      for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < first + 10) @(posedge clk_sys);
      #500.0;
      pll_running = 1;
      wait_status(1);
      pace_hits = 1;
      hit_stop_at = -1;
      for (int e = first + 8; e < first + 10; e++) begin
        events[e].droppable = 1;
        pll_stop_lost.push_back(e);
      end
      if (stop == 0) add_workload(2, c, 4, 30, 0);
    end
  endtask

  // rate switches under paced traffic

  task automatic test_rate_switch();
    config_t c = default_config();
    bit full = 0;
    roi_event ev;
    realtime start;
    int first;
    int last;
    next_tag = 8'h71;
    add_workload(30, c, 6, 30, 0);
    pace_events(0, $realtime + 200.0, 2500.0);
    for (int i = 0; i < 7; i++) begin
      #(real'(rand_range(5000, 10000)) + real'(rand_range(0, 9999)) / 1000.0);
      full = !full;
      set_rate(full);
      note($sformatf("rate_full now %0d", full));
    end

    // trailer-only events around the stop of clk_core, which fill the close-record buffer, so some
    // records are lost and their events are taken as dropped
    add_workload(2, c, 6, 30, 0);
    first = events.size();
    for (int n = 0; n < 16; n++) begin
      ev = open_event();
      if (chance(50)) void'(ev.add_track(rng, c, rand_range(0, 4095), rand_range(0, 1023), 0, 0, 0, 0));
      close_event(ev);
      ev.droppable = 1;
    end
    last = events.size();
    add_workload(6, c, 6, 30, 0);
    track_stop_at = first;
    hit_stop_at = first;
    while (trk_event_ptr < first) @(posedge clk_sys);
    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < first) @(posedge clk_sys);
    wait_trailers(first - 1, 20000.0);
    pace_hits = 0;
    start = $realtime;
    fork
      set_rate(0);
      begin
        // CTRL changes three clk_cfg cycles after the request, so the streams start about four
        // clk_sys cycles ahead of the stop
        wait (cfg_req && cfg_we && cfg_addr == ADDR_CTRL);
        start = $realtime;
        #200.0;
        track_stop_at = -1;
        hit_stop_at = last;
      end
    join
    note($sformatf("CTRL changed %0.1f ns after its request", ctrl_changed - start));
    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < last) @(posedge clk_sys);
    #2000.0;
    pace_hits = 1;
    hit_stop_at = -1;

    pll_stop_case(c);

    // rst_sys_n inside the stop of a switch, with the track buffer full behind readers that wait for
    // the hits of event first + 2, so that the words in it are known and must be lost
    set_rate(1);
    first = events.size();
    add_workload(14, c, 6, 30, 0);
    pace_events(first, $realtime, 0.0);
    hit_stop_at = first + 2;
    wait_event_started(first + 3);
    wait_track_buffer_full(40);
    mark_buffered(16);
    start = $realtime;
    fork
      set_rate(0);
      begin
        wait_core_paused(start);
        #1.0;
        reset_now(RESET_SYS, real'(rand_range(2, 9)));
      end
    join
    #(RESUME_DELAY);
    hit_stop_at = -1;

    drain(40000.0);
    check_all();
    foreach (pll_stop_lost[i])
      if (!events[pll_stop_lost[i]].has_trailer || events[pll_stop_lost[i]].trailer[38:31] == 0)
        fail($sformatf("event %0d came after eight others in a stop of clk_core, yet shows no drop",
                       pll_stop_lost[i]));
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
  endtask

  // one reset alone in mid-traffic

  // rst_ro_n inside the stop of a switch, with words waiting in the readout buffer
  task automatic ro_reset_in_pause();
    realtime start;
    wait_event_started(24);
    ready_mode = 2;
    #1500.0;
    start = $realtime;
    fork
      set_rate(0);
      begin
        wait_core_paused(start);
        #1.0;
        reset_now(RESET_RO, real'(rand_range(2, 9)));
      end
    join
    ready_mode = 1;
    set_rate(1);
  endtask

  // lost end-of-event word and a whole event lost behind it, then first track 0x00
  int short_event = -1;

  task automatic sys_reset_cases(config_t c);
    roi_event ev;
    int long_event;
    int quiet;
    int zero;
    bit link_full;
    while (trk_event_ptr < events.size()) @(posedge clk_sys);
    set_rate(0);

    long_event = events.size();
    add_workload(1, c, 10, 30, 0);
    short_event = events.size();
    ev = open_event();
    for (int i = 0; i < 2; i++) void'(ev.add_random_track(rng, c, rand_range(0, 3), 2));
    ev.add_background(rng, c, 30);
    close_event(ev);
    add_workload(5, c, 3, 30, 0);
    quiet = events.size();
    ev = open_event();
    for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, 6);
    close_event(ev);
    zero = events.size();
    add_workload(6, c, 4, 30, 0);
    if (events[zero].tag != 8'h00) fail($sformatf("event %0d has tag %02x, not 00", zero, events[zero].tag));

    // forty tracks at the reduced rate fill the track buffer, so the reset empties it with the
    // end-of-event word inside, and with every word of the two-track event after it
    track_stop_at = long_event + 2;
    hit_stop_at = quiet;
    while (!events[short_event].started) @(posedge clk_sys);
    link_full = 0;
    while (!events[short_event].eoe_done) begin
      @(posedge clk_sys);
      if (!trk_ready) link_full = 1;
    end
    if (!link_full) fail("the track buffer had room while the two-track event entered it");
    sys_cycles(rand_range(1, 3));
    #(real'(rand_range(1, 24)));
    reset_now(RESET_SYS, real'(rand_range(3, 6)) * SYS_PERIOD);
    track_stop_at = quiet;

    // streams wait until the tracks of 0x00 have reached the readers
    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < quiet) @(posedge clk_sys);
    wait_trailers(quiet - 1, 20000.0);
    pulse_reset(RESET_SYS, rand_range(3, 8));
    track_stop_at = -1;
    while (trk_event_ptr <= zero) @(posedge clk_sys);
    #1000.0;
    hit_stop_at = -1;
  endtask

  // a second rst_sys_n while the handshake of the first is still going round

  // readers wait for the hits of the third event while tracks keep coming, so the track buffer fills
  task automatic fill_track_buffer(config_t c);
    int first = events.size();
    add_workload(10, c, 6, 30, 0);
    hit_stop_at = first + 2;
    wait_event_started(first + 3);
    wait_track_buffer_full(40);
    mark_buffered(16);
  endtask

  // trk_ready stays low until the handshake has gone round, so a high after the first release means
  // that the second reset came too late
  bit trk_ready_seen = 0;

  always @(posedge clk_sys) if (trk_ready) trk_ready_seen = 1;

  task automatic reset_again(realtime width);
    if (trk_ready_seen || trk_ready) fail("trk_ready rose between the two rst_sys_n pulses");
    reset_now(RESET_SYS, width);
  endtask

  task automatic sys_reset_twice_cases(config_t c);
    realtime start;

    // clk_core running at full rate
    set_rate(1);
    fill_track_buffer(c);
    pulse_reset(RESET_SYS, rand_range(3, 8));
    trk_ready_seen = 0;
    sys_cycles(rand_range(2, 7));
    #(real'(rand_range(1, 24)));
    reset_again(real'(rand_range(1, 4)) * SYS_PERIOD + real'(rand_range(0, 24)));
    #(RESUME_DELAY);
    hit_stop_at = -1;

    // both pulses inside a long stop, with clk_pll halted
    set_rate(0);
    fill_track_buffer(c);
    halt_core_clock();
    pulse_reset(RESET_SYS, rand_range(1, 4));
    trk_ready_seen = 0;
    sys_cycles(rand_range(2, 8));
    #(real'(rand_range(1, 24)));
    reset_again(real'(rand_range(1, 4)) * SYS_PERIOD + real'(rand_range(0, 24)));
    sys_cycles(rand_range(4, 12));
    if (trk_ready_seen) fail("trk_ready rose while clk_core was stopped after the two rst_sys_n pulses");
    pll_running = 1;
    wait_status(1);
    #(RESUME_DELAY);
    hit_stop_at = -1;

    // both pulses inside one stop of clk_core
    // The first pulse leaves the reset synchronizer on the second clk_sys edge after it and clk_core runs
    // again on the third, so the second pulse lands while the clk_sys side waits for the core's answer.
    fill_track_buffer(c);
    start = $realtime;
    fork
      set_rate(0);
      begin
        wait_core_paused(start);
        #1.0;
        reset_now(RESET_SYS, real'(rand_range(2, 9)));
        trk_ready_seen = 0;
        sys_cycles(2);
        #(real'(rand_range(1, 10)));
        reset_again(real'(rand_range(2, 9)));
      end
    join
    #(RESUME_DELAY);
    hit_stop_at = -1;

    // the first pulse inside a stop, the second once clk_core runs again
    set_rate(1);
    fill_track_buffer(c);
    start = $realtime;
    fork
      set_rate(0);
      begin
        wait_core_paused(start);
        #1.0;
        reset_now(RESET_SYS, real'(rand_range(2, 9)));
        trk_ready_seen = 0;
        sys_cycles(3 + rand_range(0, 9));
        #(real'(rand_range(1, 24)));
        reset_again(real'(rand_range(1, 3)) * SYS_PERIOD + real'(rand_range(0, 24)));
      end
    join
    #(RESUME_DELAY);
    hit_stop_at = -1;
  endtask

  // capture mode with traffic, and rst_core_n pulsed while clk_scan is stopped; the reset synchronizers are
  // bypassed, so a core register that missed the reset still holds its old value at the first edge
  task automatic capture_case(config_t c);
    roi_event ev;
    int first;
    drain(20000.0);
    clocks_parked = 1;
    #(CFG_PERIOD + 10.0);
    scan_mode = 1;
    #10.0;
    capture_clock = 1;

    // flooded tracks in every sector keep all four doublet links busy
    first = events.size();
    ev = open_event();
    for (int s = 0; s < 4; s++) void'(add_flood_track(ev, c, s * 1024 + rand_range(300, 700), rand_range(1, 13)));
    close_event(ev);
    add_workload(6, c, 4, 30, 0);
    track_stop_at = first + 1;
    hit_stop_at = first + 1;
    while (events[first].got.size() < 40) @(posedge clk_ro);
    repeat (rand_range(0, 20)) @(posedge clk_ro);

    capture_clock = 0;
    #(SCAN_PERIOD);
    reset_now(RESET_CORE, 20.0);
    #10.0;
    capture_clock = 1;
    #1500.0;
    track_stop_at = -1;
    hit_stop_at = -1;

    drain(20000.0);
    capture_clock = 0;
    #(SCAN_PERIOD);
    scan_mode = 0;
    #10.0;
    clocks_parked = 0;
  endtask

  // a short rst_core_n while close records cross, so that clk_core runs again before the writers
  // have seen the reset
  task automatic core_reset_after_trailers();
    int target = trk_event_ptr + 1;
    for (int k = 0; k < 8; k++) while (!events[target].stream_done[k]) @(posedge clk_sys);
    sys_cycles(rand_range(1, 3));
    #(real'(rand_range(1, 24)));
    reset_now(RESET_CORE, real'(rand_range(10, 40)));
    trailers_since_core_reset = 0;
  endtask

  // rst_core_n, or a start, while the hit streams pass a run of trailer-only events that the track link leaves
  // out, longer than the tag half range, and the core then takes the next event before any stream's first trailer
  localparam int GAP_EVENTS = 140;
  localparam int GAP_FOLLOW = 16;

  task automatic reset_over_gap(config_t c, bit start, int gap);
    int first;
    int closed = 0;
    int dropped = 0;
    realtime width;
    logic [7:0] gap_tag;
    string name = start ? "start" : "core reset";
    drain(20000.0);
    gap_tag = next_tag;
    next_tag += 8'(gap);
    first = events.size();
    add_workload(GAP_FOLLOW, c, 2, 30, 0);
    track_stop_at = first;
    hit_stop_at = first;
    sys_cycles(rand_range(0, 20));
    #(real'(rand_range(1, 24)));

    // a start holds rst_sys_n and rst_core_n low together, each released on its own
    width = real'(gap + 20) * SYS_PERIOD;
    fork
      reset_now(RESET_CORE, width + real'(rand_range(0, 999)) / 10.0);
      if (start) reset_now(RESET_SYS, width + real'(rand_range(0, 999)) / 10.0);
      begin
        wait (!rst_core_n);
        for (int k = 0; k < 8; k++)
          for (int i = 0; i < gap - 1; i++) extra_trailers[k].push_back(gap_tag + 8'(i));
      end
    join
    trailers_since_core_reset = 0;
    track_stop_at = -1;

    // the last trailer of the run waits until every partition has taken the first event
    while (!events[first].eoe_done) @(posedge clk_sys);
    #1000.0;
    note($sformatf("%s: %0d events left out from %02x, first event %02x taken, streams open with trailer %02x",
                   name, gap, gap_tag, events[first].tag, gap_tag + 8'(gap - 1)));
    for (int k = 0; k < 8; k++) extra_trailers[k].push_back(gap_tag + 8'(gap - 1));
    hit_stop_at = -1;

    // every event after the gap is stored
    wait_trailers(first + GAP_FOLLOW - 1, 20000.0);
    for (int e = first; e < first + GAP_FOLLOW; e++) begin
      if (!events[e].has_trailer) continue;
      closed++;
      if (events[e].trailer[38:31] != 0) dropped++;
    end
    note($sformatf("%s: %0d of %0d trailers out, %0d showing a drop", name, closed, GAP_FOLLOW, dropped));
    if (dropped != 0)
      fail($sformatf("%s: %0d of %0d events after the gap show a drop, yet none may be dropped", name, dropped,
                     GAP_FOLLOW));
    if (mon_next < first + GAP_FOLLOW)
      fail($sformatf("%s: event %0d (tag %02x) has no trailer 20 us after the last readout word", name, mon_next,
                     events[mon_next].tag));
  endtask

  // rst_sys_n or rst_core_n alone, released so that a trailer of an event that the track link leaves out
  // reaches every stream a few ns after the writers' latest acknowledge; the event after it must be stored
  // (+bound_after=NS moves the trailer)
  localparam realtime BOUND_AFTER = 3.0;

  int bound_event[$];
  int bound_reset[$];

  task automatic ack_bound_case(config_t c, reset_kind_t kind, bit full);
    roi_event ev;
    int first;
    int cycles;
    logic [7:0] gap_tag;
    realtime bound;
    realtime after = BOUND_AFTER;
    realtime arrival;
    realtime release_at;
    void'($value$plusargs("bound_after=%f", after));
    set_rate(full);
    drain(20000.0);

    gap_tag = next_tag;
    next_tag++;
    first = events.size();
    ev = open_event();
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 2; i++) void'(ev.add_random_track(rng, c, s, 2));
    for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, 2);
    close_event(ev);
    add_workload(4, c, 2, 30, 0);
    track_stop_at = first;
    hit_stop_at = first;

    // the trailer is transferred on a clk_sys edge, which sets the release
    bound = real'(WRITER_SYS_CYCLES) * SYS_PERIOD + real'(WRITER_CORE_CYCLES) * (full ? PLL_PERIOD : SYS_PERIOD);
    @(posedge clk_sys);
    cycles = int'($ceil((bound + after + 150.0) / SYS_PERIOD));
    arrival = $realtime + real'(cycles) * SYS_PERIOD;
    release_at = arrival - bound - after;
    fork
      begin
        #5.0;
        reset_now(kind, release_at - $realtime);
        if (kind == RESET_CORE) trailers_since_core_reset = 0;
      end
      begin
        #(arrival - 1.5 * SYS_PERIOD - $realtime);
        for (int k = 0; k < 8; k++) extra_trailers[k].push_back(gap_tag);
        #(SYS_PERIOD);
        track_stop_at = -1;
        hit_stop_at = -1;
      end
    join
    bound_event.push_back(first);
    bound_reset.push_back(resets.size() - 1);
    note($sformatf("%s at %s rate: trailer %02x driven at %0.3f ns for the edge at %0.3f ns, %0.3f ns after the release, bound %0.3f ns",
                   kind.name(), full ? "full" : "reduced", gap_tag, extra_sent[0][$], arrival,
                   arrival - resets[resets.size() - 1].released, bound));
    drain(20000.0);
  endtask

  // the event after each such trailer must be judged exactly and give doublets
  function automatic void check_bound();
    sector_store stores [4];
    track_outcome out;
    int expected;
    roi_event ev;
    foreach (bound_event[i]) begin
      ev = events[bound_event[i]];
      if (ev.lossy)
        fail($sformatf("event %0d after the trailer that follows %s is taken as touched by the reset, so the case is not shown",
                       ev.index, resets[bound_reset[i]].kind.name()));
      ev.fill_stores(stores);
      expected = 0;
      foreach (ev.tracks[t]) begin
        out = track_output(ev.tag, ev.tracks[t], cfg_hist[ev.opt_hi[t]], stores);
        expected += out.words.size();
      end
      if (expected == 0) fail($sformatf("event %0d after the trailer gives no doublet, so the case is not shown", ev.index));
      note($sformatf("event %0d after %s: %0d doublets expected, %0d received, trailer %016x", ev.index,
                     resets[bound_reset[i]].kind.name(), expected, ev.got.size(), ev.trailer));
    end
  endfunction

  task automatic test_reset(reset_kind_t kind);
    config_t c = default_config();
    next_tag = kind == RESET_SYS ? 8'hD6 : kind == RESET_CORE ? 8'hA3 : 8'h17;
    set_rate(1);
    if (kind == RESET_RO) begin
      ready_mode = 1;
      ready_percent = 80;
    end
    add_workload(kind == RESET_RO ? 40 : 34, c, 8, 30, 0);
    wait_event_started(12);
    sys_cycles(rand_range(0, 32));

    // the buffer holds words when it is reset, and the framer is ready when
    // the port first offers a word again
    if (kind == RESET_RO) begin
      ready_mode = 2;
      #1500.0;
      ready_mode = 0;
    end
    pulse_reset(kind, kind == RESET_RO ? rand_range(2, 6) : rand_range(3, 8));
    if (kind == RESET_CORE) trailers_since_core_reset = 0;
    if (kind == RESET_RO) begin
      while (!ro_valid) @(posedge clk_ro);
      note($sformatf("%0d trailers and %0d doublets received so far", trailers_received,
                     doublets_received));
      note("first readout word after the reset offered with ro_ready high");
      repeat (20) @(posedge clk_ro);
      ready_mode = 1;
      ro_reset_in_pause();
    end
    if (kind == RESET_SYS) begin
      sys_reset_cases(c);
      sys_reset_twice_cases(c);
      ack_bound_case(c, RESET_SYS, 1);
      ack_bound_case(c, RESET_SYS, 0);
    end
    if (kind == RESET_CORE) begin
      wait_event_started(22);
      core_reset_after_trailers();
      reset_over_gap(c, 0, GAP_EVENTS);
      reset_over_gap(c, 1, rand_range(129, 159));
      capture_case(c);
      ack_bound_case(c, RESET_CORE, 0);
      ack_bound_case(c, RESET_CORE, 1);
      core_hold_case(c);
      stall_core_reset(c);
    end
    drain(20000.0);
    if (stop_first >= 0) mark_free_rings(stop_first);
    else if (stall_first >= 0) mark_free_rings(stall_first);
    check_all();
    check_bound();
    if (stall_first >= 0) check_stall();
    if (stop_first >= 0) check_stop(stop_first, stop_end);
    if (kind == RESET_SYS && events[short_event].has_trailer)
      fail($sformatf("event %0d lost every word with the track buffer, yet has trailer %016x", short_event,
                     events[short_event].trailer));
    check_counters(1, kind != RESET_RO);
    expect_register(ADDR_STATUS, kind == RESET_SYS ? STATUS_REDUCED : STATUS_FULL);
  endtask

  // configuration reset, then a core reset with tracks waiting

  task automatic test_reset_cfg();
    config_t first;
    config_t later;
    logic [31:0] data;
    int base;
    int loss_first;
    int loss_end;

    first = default_config();
    first.radius_a = 16'h0500;
    first.radius_b = 16'h0D80;
    first.half_col_a = 20;
    first.half_row_a = 10;
    first.half_col_b = 12;
    first.half_row_b = 6;
    first.tol_row = 3;
    first.tol_col = 5;
    later = default_config();
    later.radius_a = 16'h0380;
    later.radius_b = 16'h0B40;
    later.half_col_a = 24;
    later.half_row_a = 12;
    later.half_col_b = 14;
    later.half_row_b = 7;
    later.tol_row = 5;
    later.tol_col = 3;

    next_tag = 8'h2B;
    write_config(first);
    set_rate(1);
    add_workload(14, first, 6, 30, 0);
    pace_events(0, $realtime, 2600.0);
    wait_event_started(6);
    sys_cycles(rand_range(0, 60));

    // a read waits on the port through the reset
    fork
      pulse_reset(RESET_CFG, 5);
      begin
        #(1.5 * CFG_PERIOD);
        cfg_read(ADDR_CTRL, data);
        if (data !== 32'h0) fail($sformatf("first read after rst_cfg_n: CTRL is %08x", data));
      end
    join
    #3000.0;
    if (!trk_low_after_cfg_reset) fail("trk_ready never fell after rst_cfg_n");
    cfg_min = cfg_max;
    wait_status(0);
    expect_register(ADDR_CTRL, 32'h0);
    expect_config(default_config());

    base = events.size();
    add_workload(5, default_config(), 6, 30, 0);
    pace_events(base, $realtime, 2600.0);
    wait_trailers(events.size() - 1, 20000.0);

    write_config(later);
    base = events.size();
    add_workload(10, later, 6, 30, 0);
    hit_stop_at = base + 3;
    track_stop_at = base + 4;
    while (trk_event_ptr < base + 4) @(posedge clk_sys);
    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < base + 3) @(posedge clk_sys);
    sys_cycles(rand_range(2, 20));

    // tracks of base + 4 wait on the link through the reset
    fork
      pulse_reset(RESET_CORE, 6);
      begin
        wait (!rst_core_n);
        do @(posedge clk_sys); while (trk_ready);
        track_stop_at = -1;
      end
    join
    trailers_since_core_reset = 0;
    #(RESUME_DELAY + 100.0);
    hit_stop_at = -1;

    drain(20000.0);
    expect_register(ADDR_CTRL, 32'h0);
    expect_config(later);
    expect_register(ADDR_STATUS, STATUS_REDUCED);

    // the bench takes twelve runs at most, so this run also carries the loss of clk_pll, once with the
    // recovery while clk_pll is stopped and once after it has come back
    write_config(default_config());
    pll_loss_case(default_config());
    expect_register(ADDR_CTRL, 32'h0);
    expect_config(default_config());
    expect_register(ADDR_STATUS, STATUS_REDUCED);
    loss_first = stop_first;
    loss_end = stop_end;

    pll_return_case(default_config());
    expect_register(ADDR_CTRL, 32'h0);
    expect_config(default_config());
    expect_register(ADDR_STATUS, STATUS_REDUCED);

    mark_free_rings(loss_first);
    check_all();
    for (int e = base + 4; e < loss_first; e++)
      if (events[e].lossy) fail($sformatf("event %0d after the core reset is not counted as clean", e));
    check_stop(loss_first, loss_end);
    check_stop(stop_first, stop_end);
    check_counters(1, 1);
  endtask

  // readout stalled for hundreds of events at the trigger rate

  localparam realtime TRIGGER_PERIOD = 1000.0;

  int stall_first = -1;
  int stall_events = 0;
  int stall_lead = 0;
  bit stall_followers = 0;
  int follow_behind = 0;

  // rst_core_n alone, a number of events after the end of the stall (negative inside it)
  bit stall_reset = 0;
  int stall_reset_offset = 0;

  // the track link must not carry an event 112 events past the last trailer on any stream
  function automatic void watch_followers();
    for (int k = 0; k < 8; k++)
      if (follow_readout[k]) follow_behind = max2(follow_behind, trk_event_ptr - hit_event_ptr[k] + 1);
  endfunction

  function automatic int stall_length(int fallback);
    int count;
    if (!$value$plusargs("stall_events=%d", count)) count = fallback;
    return count;
  endfunction

  // the case is shown only with every stream more than 127 events past the oldest track word on the link
  task automatic core_reset_behind_link();
    int passed;
    int apart;
    #(real'(rand_range(0, 9999)) * SYS_PERIOD / 10000.0);
    passed = hit_event_ptr[0] - 1;
    for (int k = 1; k < 8; k++) passed = min2(passed, hit_event_ptr[k] - 1);
    apart = passed - trk_event_ptr;
    note($sformatf("rst_core_n with every stream past event %0d and the track link at event %0d word %0d, %0d events apart",
                   passed, trk_event_ptr, trk_word_ptr, apart));
    if (apart <= 127)
      fail($sformatf("the hit streams were only %0d events past the oldest track word on the link at the core reset",
                     apart));
    reset_now(RESET_CORE, real'(rand_range(5, 7)) * SYS_PERIOD + real'(rand_range(0, 9999)) * SYS_PERIOD / 10000.0);
    trailers_since_core_reset = 0;
    stall_reset = 0;
  endtask

  task automatic stall_readout(config_t c, int stall, bit followers, int after);
    roi_event ev;
    realtime start;
    realtime limit;
    realtime ready_seen;
    realtime reset_time;
    int first = events.size();
    for (int n = 0; n < stall + after; n++) begin
      ev = open_event();
      for (int i = rand_range(2, 6); i > 0; i--) void'(ev.add_random_track(rng, c, rand_range(0, 3), 0));
      // a reader holds this event's slot in the layer that runs ahead, while that ring fills behind it
      if (n == FOLLOW_LEAD)
        for (int s = 0; s < 4; s++) void'(ev.add_random_track(rng, c, s, 0));
      for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, rand_range(1, 3));
      close_event(ev);
      ev.droppable = 1;
      ev.quiet_drops = 1;
    end
    start = $realtime + TRIGGER_PERIOD;
    pace_events(first, start, TRIGGER_PERIOD);
    limit = events[events.size() - 1].not_before + 50000.0;
    if (!watchdog_set && watchdog_us * 1000.0 < limit + 20000.0) watchdog_us = (limit + 20000.0) / 1000.0;
    stall_first = first;
    stall_events = stall;
    stall_followers = followers;
    reset_time = start + real'(stall + stall_reset_offset) * TRIGGER_PERIOD;

    // hits and trailers keep the trigger rate while the track link waits for trk_ready, except that one
    // layer of sectors 0, 1 and 3 can follow the readout, so that the other layer runs far ahead alone
    pace_hits = 0;
    follow_readout[1] = followers;
    follow_readout[4] = followers;
    follow_readout[7] = followers;
    ready_mode = 2;
    while ($realtime < start + real'(stall) * TRIGGER_PERIOD) begin
      @(posedge clk_sys);
      stall_lead = max2(stall_lead, hit_event_ptr[0] - trk_event_ptr);
      watch_followers();
      if (stall_reset && $realtime >= reset_time) core_reset_behind_link();
    end
    ready_mode = 0;
    note($sformatf("readout released after %0d events, hit streams up to %0d events ahead of the track link",
                   stall, stall_lead));

    // idle once every word is taken, every trailer is out and the readout is quiet
    ready_seen = $realtime;
    while (stall_reset || !inputs_sent() || mon_next < events.size() || ro_valid ||
           $realtime - last_ro_time < 2000.0) begin
      @(posedge clk_sys);
      watch_followers();
      if (stall_reset && $realtime >= reset_time) core_reset_behind_link();
      if (trk_ready) ready_seen = $realtime;
      if ($realtime > limit) begin
        fail($sformatf("hang: %0.1f us after the last event the track link is at event %0d word %0d of %0d, trk_ready has been low for %0.1f us, and the next trailer due is event %0d's (tag %02x), last readout word at %0.1f ns",
                       ($realtime - events[events.size() - 1].not_before) / 1000.0, trk_event_ptr,
                       trk_word_ptr, events.size(), ($realtime - ready_seen) / 1000.0, mon_next,
                       mon_next < events.size() ? events[mon_next].tag : 8'h00, last_ro_time));
        break;
      end
    end
    pace_hits = 1;
    for (int k = 0; k < 8; k++) follow_readout[k] = 0;
  endtask

  // A core reset empties the rings, so an event that lost its trailer to it no longer holds a slot after it.
  // Events whose trailer came out after the reset and before the link caught up still count, which covers
  // the hold of a stream far ahead of the core.
  function automatic realtime ring_freed(int p, int s);
    realtime t = slot_freed(p, s);
    if (!events[p].has_trailer)
      foreach (resets[r])
        if (resets[r].kind == RESET_CORE && resets[r].asserted > events[p].stream_first[s] &&
            resets[r].asserted > events[p].stream_first[4 + s] && resets[r].asserted < t)
          t = resets[r].asserted;
    return t;
  endfunction

  // the ring rule is judged from this event on, by the checks
  task automatic mark_free_rings(int first);
    rings_from = first;
  endtask

  // an event finds a free slot in a ring when fewer than eight earlier events can still hold one there
  function automatic void find_free_rings(int first);
    realtime freed[$];
    int clean_from[$];
    int held;
    int s;
    bit touched;
    foreach (events[p])
      for (s = 0; s < 4; s++) freed.push_back(ring_freed(p, s));
    foreach (resets[r])
      for (int k = 0; k < 8; k++) clean_from.push_back(writer_clean_from(k, writer_settled(r)));
    for (int e = first; e < events.size(); e++) begin
      for (int k = 0; k < 8; k++) begin
        s = k % 4;
        held = 0;
        for (int p = 0; p < e && held < 8; p++)
          if (freed[4 * p + s] > events[e].stream_first[k]) held++;

        // an event that a reset of the rings can reach is judged by the rules of that reset instead
        touched = 0;
        foreach (resets[r])
          if ((resets[r].kind == RESET_CORE || resets[r].kind == RESET_SYS) && e < clean_from[8 * r + k] &&
              !(events[e].has_trailer && events[e].trailer_time < resets[r].asserted))
            touched = 1;
        events[e].ring_free[k] = events[e].stream_done[k] && held < 8 && !touched;
      end
    end
  endfunction

  task automatic check_stall();
    int dropped = 0;
    int free_all = 0;
    int held = 0;
    int late = -1;
    for (int e = stall_first; e < events.size(); e++) begin
      if (events[e].has_trailer && events[e].trailer[38:31] != 0) dropped++;
      if (events[e].ring_held != 0) held++;
      if (events[e].ring_free == 8'hFF) free_all++;
      else if (e >= events.size() - 100) late = e;
    end
    note($sformatf("stall: %0d events, %0d shown dropped, %0d held after a clear, %0d found every ring free",
                   events.size() - stall_first, dropped, held, free_all));
    if (dropped == 0) fail("no event was dropped, so the stall never filled the rings");
    // the track link stops about 15 events into the stall, so shorter stalls may stay below the tag half range
    if (stall_events >= 200 && stall_lead < 128)
      fail($sformatf("the hit streams ran only %0d events ahead of the track link", stall_lead));
    if (late >= 0)
      fail($sformatf("event %0d, among the last 100, may have found a ring full, so recovery is not shown", late));
    if (!stall_followers) return;

    note($sformatf("streams that follow the readout: at most %0d events behind the track link, %0d events started while the other layer was 256 or more events ahead of it",
                   follow_behind, far_partner_starts));
    if (follow_behind >= 112)
      fail($sformatf("the track link ran %0d events past the last trailer of a stream that follows the readout",
                     follow_behind));
    if (stall_events >= 300 && far_partner_starts < 16)
      fail("no ring of a stream that follows the readout had to turn over while the other layer was 256 events ahead");
  endtask

  task automatic test_readout_stall();
    config_t c = default_config();
    next_tag = 8'h7D;
    set_rate(1);
    hit_drops_exact = 0;
    stall_readout(c, stall_length(300), 1, 300);
    mark_free_rings(stall_first);
    check_all();
    check_stall();
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_FULL);
  endtask

  // rst_core_n alone near the end of a long stall, with every stream far ahead of the track link
  task automatic stall_core_reset(config_t c);
    stall_reset = 1;
    if (!$value$plusargs("reset_offset=%d", stall_reset_offset)) stall_reset_offset = 0;
    stall_readout(c, stall_length(240), 0, 300);
    if (stall_reset) fail("the stall ended without its core reset");
  endtask

  task automatic test_reset_core_stall();
    config_t c = default_config();
    next_tag = 8'h5E;
    set_rate(1);
    hit_drops_exact = 0;
    stall_core_reset(c);
    mark_free_rings(stall_first);
    check_all();
    check_stall();
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_FULL);
  endtask

  // clk_core stopped across hundreds of trailers, by a lost clk_pll or a long rst_core_n

  localparam int STOP_LEAD_IN = 10;
  localparam int STOP_AFTER = 300;

  int stop_first = -1;
  int stop_end = -1;
  logic [7:0] stop_gap_tag;

  function automatic int stop_length(int fallback);
    int count;
    if (!$value$plusargs("stop_events=%d", count)) count = fallback;
    return count;
  endfunction

  function automatic int trailers_passed(int since[8]);
    int passed = hit_event_ptr[0] - since[0];
    for (int k = 1; k < 8; k++) passed = min2(passed, hit_event_ptr[k] - since[k]);
    return passed;
  endfunction

  function automatic void add_trigger_events(config_t c, int count);
    roi_event ev;
    for (int n = 0; n < count; n++) begin
      ev = open_event();
      for (int i = rand_range(2, 6); i > 0; i--) void'(ev.add_random_track(rng, c, rand_range(0, 3), 0));
      for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, rand_range(1, 3));
      close_event(ev);
      ev.droppable = 1;
      ev.quiet_drops = 1;
    end
  endfunction

  // events at the trigger rate with the readout always ready, returning after the lead-in; a gap leaves that
  // many tags out of the link after the stop, for trailers that the caller sends alone
  task automatic start_stop_traffic(config_t c, int stop, output realtime limit, input int gap = 0,
                                   input int after = STOP_AFTER);
    realtime start = $realtime + TRIGGER_PERIOD;
    stop_first = events.size();
    add_trigger_events(c, STOP_LEAD_IN + stop);
    stop_gap_tag = next_tag;
    next_tag += 8'(gap);
    add_trigger_events(c, after);
    stop_end = events.size();
    pace_events(stop_first, start, TRIGGER_PERIOD);
    limit = events[stop_end - 1].not_before + 50000.0;
    if (!watchdog_set && watchdog_us * 1000.0 < limit + 20000.0) watchdog_us = (limit + 20000.0) / 1000.0;
    pace_hits = 0;
    ready_mode = 0;
    while ($realtime < start + real'(STOP_LEAD_IN) * TRIGGER_PERIOD) @(posedge clk_sys);
  endtask

  // idle once every word is taken, every trailer is out and the readout is quiet
  task automatic wait_idle(realtime limit);
    realtime ready_seen = $realtime;
    while (!inputs_sent() || mon_next < events.size() || ro_valid || $realtime - last_ro_time < 2000.0) begin
      @(posedge clk_sys);
      if (trk_ready) ready_seen = $realtime;
      if ($realtime > limit) begin
        fail($sformatf("hang: %0.1f us after the last event the track link is at event %0d word %0d of %0d, trk_ready has been low for %0.1f us, and the next trailer due is event %0d's (tag %02x), last readout word at %0.1f ns",
                       ($realtime - events[events.size() - 1].not_before) / 1000.0, trk_event_ptr,
                       trk_word_ptr, events.size(), ($realtime - ready_seen) / 1000.0, mon_next,
                       mon_next < events.size() ? events[mon_next].tag : 8'h00, last_ro_time));
        break;
      end
    end
    pace_hits = 1;
  endtask

  // clk_pll lost at full rate and the block recovered as the integration manual gives it, so that clk_core
  // runs again from clk_sys
  task automatic pll_loss_case(config_t c);
    int stop = stop_length(460);
    int since [8];
    realtime limit;
    set_rate(1);
    start_stop_traffic(c, stop, limit);

    #(real'(rand_range(0, 8694)) / 1000.0);
    pll_running = 0;
    for (int k = 0; k < 8; k++) since[k] = hit_event_ptr[k];
    note($sformatf("clk_pll stopped with the hit streams at event %0d and the track link at event %0d", since[0],
                   trk_event_ptr));
    while (trailers_passed(since) < stop) @(posedge clk_sys);
    #(real'(rand_range(0, 9999)) * SYS_PERIOD / 10000.0);
    note($sformatf("%0d trailers on every stream since clk_pll stopped, the track link at event %0d",
                   trailers_passed(since), trk_event_ptr));

    // rst_cfg_n lies inside rst_core_n, so the mux leaves reset with rate_full clear
    pll_recovery(2000.0, 999);
    wait_idle(limit);
  endtask

  // the recovery of the integration manual, rst_cfg_n inside rst_core_n and released first
  task automatic pll_recovery(realtime width_base, int width_tenths);
    realtime delay = 20.0 + real'(rand_range(0, 800)) / 10.0;
    realtime width = width_base + real'(rand_range(0, width_tenths)) / 10.0;
    fork
      reset_now(RESET_CORE, delay + width + 20.0 + real'(rand_range(0, 1800)) / 10.0);
      begin
        #(delay);
        reset_now(RESET_CFG, width);
      end
    join
    trailers_since_core_reset = 0;
  endtask

  // clk_pll lost at full rate and back at 115 MHz by itself with rate_full still set, so that clk_core runs
  // from it again before the recovery. Nothing that the core gives in between is judged, so the readout
  // is held from the return of clk_pll until the recovery has cleared the readout buffer.
  localparam int RETURN_SPARE = 10;

  task automatic pll_return_case(config_t c);
    int stop = rand_range(300, 700);
    int since [8];
    int after;
    realtime limit;
    // clk_pll runs before full rate is selected
    pll_running = 1;
    #2000.0;
    set_rate(1);
    start_stop_traffic(c, stop, limit, 0, STOP_AFTER + RETURN_SPARE);

    #(real'(rand_range(0, 8694)) / 1000.0);
    pll_running = 0;
    for (int k = 0; k < 8; k++) since[k] = hit_event_ptr[k];
    note($sformatf("clk_pll stopped with the hit streams at event %0d and the track link at event %0d", since[0],
                   trk_event_ptr));
    while (trailers_passed(since) < stop) @(posedge clk_sys);
    #(real'(rand_range(0, 9999)) * SYS_PERIOD / 10000.0);
    ready_mode = 2;
    pll_running = 1;
    note($sformatf("clk_pll back after %0d trailers on every stream, the track link at event %0d", trailers_passed(since),
                   trk_event_ptr));
    #(2000.0 + real'(rand_range(0, 30000)) / 10.0);

    // recovery as the integration manual gives it, with rst_cfg_n inside rst_core_n
    note($sformatf("recovery with the track link at event %0d and the readout at event %0d", trk_event_ptr, mon_next));
    pll_recovery(500.0, 10000);
    ready_mode = 0;
    after = 0;
    for (int e = stop_first; e < stop_end; e++) if (events[e].not_before >= $realtime) after++;
    note($sformatf("%0d events follow the recovery", after));
    if (after < STOP_AFTER) fail($sformatf("only %0d events follow the recovery", after));
    wait_idle(limit);
  endtask

  // trailers of events left out on the link, one a clk_sys cycle across the release of a long core reset
  localparam int BURST_EVENTS = 64;

  // rst_core_n alone, held while hundreds of trailers pass on every stream
  task automatic core_hold_case(config_t c);
    int hold = stop_length(538);
    int since [8];
    int after_gap;
    realtime limit;
    realtime release_at;
    realtime burst_start;
    realtime burst_end;
    start_stop_traffic(c, hold, limit, BURST_EVENTS);
    #(real'(rand_range(0, 9999)) * SYS_PERIOD / 10000.0);
    for (int k = 0; k < 8; k++) since[k] = hit_event_ptr[k];

    // The burst starts once every stream has closed the last event before the gap, and the release falls
    // 600 to 800 ns after that event's start. Records written in the writers' clear after the core has
    // drained the buffer would then reach the lead, moved on by only the 8-bit tag step.
    after_gap = stop_first + STOP_LEAD_IN + hold;
    release_at = events[after_gap - 1].not_before + 600.0 + real'(rand_range(0, 2000)) / 10.0;
    fork
      reset_now(RESET_CORE, release_at - $realtime);
      begin
        for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < after_gap) @(posedge clk_sys);
        for (int k = 0; k < 8; k++)
          for (int i = 0; i < BURST_EVENTS; i++) extra_trailers[k].push_back(stop_gap_tag + 8'(i));
      end
    join
    note($sformatf("%0d trailers on every stream while rst_core_n was held, the track link at event %0d",
                   trailers_passed(since), trk_event_ptr));
    trailers_since_core_reset = 0;

    // the burst must cover the release and the latest acknowledge of the writers
    while (extra_trailers[0].size() > 0) @(posedge clk_sys);
    sys_cycles(2);
    burst_start = extra_sent[0][extra_sent[0].size() - BURST_EVENTS];
    burst_end = extra_sent[0][extra_sent[0].size() - 1];
    note($sformatf("%0d trailers left out on the link from %02x, one a cycle from %0.1f ns to %0.1f ns before and after the release",
                   BURST_EVENTS, stop_gap_tag, resets[resets.size() - 1].released - burst_start,
                   burst_end - resets[resets.size() - 1].released));
    if (burst_start > resets[resets.size() - 1].released ||
        transferred(burst_end) <= writer_settled(resets.size() - 1))
      fail("the trailers left out on the link do not cover the release of rst_core_n and the writers' acknowledge");
    wait_idle(limit);
  endtask

  // the case is shown once some event opened under the hold after the clear, and recovery once each of the last
  // 100 events found every ring free
  task automatic check_stop(int first, int last);
    int held = 0;
    int dropped = 0;
    int free_all = 0;
    int late = -1;
    for (int e = first; e < last; e++) begin
      if (events[e].ring_held != 0) held++;
      if (events[e].has_trailer && events[e].trailer[38:31] != 0) dropped++;
      if (events[e].ring_free == 8'hFF) free_all++;
      else if (e >= last - 100) late = e;
    end
    note($sformatf("stop: %0d events from %0d, %0d held after the clear, %0d shown dropped, %0d found every ring free",
                   last - first, first, held, dropped, free_all));
    if (held == 0) fail("no event opened on a held stream after the clear, so the hold is not shown");
    if (late >= 0)
      fail($sformatf("event %0d, among the last 100, may have found a ring full, so recovery is not shown", late));
  endtask

  task automatic test_pll_loss();
    config_t c = default_config();
    next_tag = 8'hB2;
    pll_loss_case(c);
    mark_free_rings(stop_first);
    check_all();
    check_stop(stop_first, stop_end);
    check_counters(1, 1);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
  endtask

  task automatic test_ack_bound();
    config_t c = default_config();
    next_tag = 8'h61;
    add_workload(6, c, 4, 30, 0);
    ack_bound_case(c, RESET_SYS, 1);
    ack_bound_case(c, RESET_SYS, 0);
    ack_bound_case(c, RESET_CORE, 0);
    ack_bound_case(c, RESET_CORE, 1);
    check_all();
    check_bound();
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_FULL);
  endtask

  task automatic test_pll_return();
    config_t c = default_config();
    next_tag = 8'h95;
    pll_return_case(c);
    mark_free_rings(stop_first);
    check_all();
    check_stop(stop_first, stop_end);
    check_counters(1, 1);
    expect_register(ADDR_CTRL, 32'h0);
    expect_register(ADDR_STATUS, STATUS_REDUCED);
  endtask

  task automatic test_reset_core_hold();
    config_t c = default_config();
    next_tag = 8'h4C;
    set_rate(1);
    core_hold_case(c);
    mark_free_rings(stop_first);
    check_all();
    check_stop(stop_first, stop_end);
    check_counters(1, 1);
    expect_register(ADDR_STATUS, STATUS_FULL);
  endtask

  // ring full behind a stalled readout

  function automatic void bins_first(roi_event ev, int k, int bin_list[4]);
    logic [31:0] front[$];
    logic [31:0] rest[$];
    bit in_bins;
    foreach (ev.words[k][i]) begin
      in_bins = 0;
      if (!ev.words[k][i][31])
        foreach (bin_list[j]) if (int'(ev.words[k][i][22:19]) == bin_list[j]) in_bins = 1;
      if (in_bins) front.push_back(ev.words[k][i]);
      else rest.push_back(ev.words[k][i]);
    end
    ev.words[k] = {front, rest};
  endfunction

  // a track at the end of a bin, over full bins, whose layer-B hits each match all eight candidates
  function automatic track_t add_flood_track(roi_event ev, config_t c, int gcol, int bin);
    track_t t;
    point_t pa;
    point_t pb;
    t = ev.add_track(rng, c, gcol, 64 * bin + 62, rand_range(-512, 511), 0, 0, 0);
    pa = layer_point(t, c.radius_a);
    pb = layer_point(t, c.radius_b);
    for (int dc = -2; dc <= 2; dc++) begin
      for (int dr = 0; dr < 2; dr++) begin
        void'(ev.add_hit(rng, 0, pa.gcol + dc, pa.row + dr));
        void'(ev.add_hit(rng, 1, pb.gcol + dc, pb.row + dr));
        void'(ev.add_hit(rng, 1, pb.gcol + dc, pb.row + dr + 2));
      end
    end
    for (int j = 0; j < 3; j++) void'(ev.add_hit(rng, 0, pa.gcol + j - 1, pa.row + 2 + j % 2));
    return t;
  endfunction

  // one reader of sector 2 stalls on a flooded track after the other has finished a track without hits, and
  // the layer-B ring fills behind the event; a slot released too early would take the hits of the ninth event
  // over the bins that the stalled reader has still to read
  int held_events[$];

  task automatic held_slot_case(config_t c, bit heavy_first);
    roi_event ev;
    track_t heavy;
    track_t light;
    int held;
    int bin;
    wait_trailers(events.size() - 1, 20000.0);
    ready_mode = 2;

    // flooded tracks in the other sectors fill the readout buffer
    ev = open_event();
    for (int s = 0; s < 4; s++)
      if (s != 2) void'(add_flood_track(ev, c, s * 1024 + rand_range(300, 700), rand_range(1, 13)));
    close_event(ev);

    held = events.size();
    held_events.push_back(held);
    bin = rand_range(1, 13);
    ev = open_event();
    heavy = add_flood_track(ev, c, 2048 + rand_range(300, 700), bin);
    light = ev.add_track(rng, c, 2048 + rand_range(300, 700), 64 * ((bin + 6) % 15) + rand_range(16, 48),
                         0, 0, 0, 0);
    ev.close(rng);
    ev.tracks.delete();
    ev.tracks.push_back(heavy_first ? heavy : light);
    ev.tracks.push_back(heavy_first ? light : heavy);
    append_event(ev);

    for (int n = 1; n <= 8; n++) begin
      ev = open_event();
      for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, 3);
      if (n == 8) begin
        void'(ev.add_track(rng, c, 2048 + rand_range(300, 700), rand_range(100, 900), 0, 0, 0, 0));
        for (int i = 0; i < 16; i++)
          void'(ev.add_hit(rng, 1, 2048 + rand_range(0, 1023), 64 * (bin + i / 8) + rand_range(0, 63)));
      end
      close_event(ev);
    end

    // later streams wait until the light track is done and the marker of the event has been taken
    hit_stop_at = held + 1;
    while (!events[held].eoe_done) @(posedge clk_sys);
    #3000.0;
    hit_stop_at = -1;
    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] <= held + 8) @(posedge clk_sys);
    #1000.0;
    ready_mode = 0;
  endtask

  task automatic test_ring_full();
    config_t c = default_config();
    roi_event ev;
    int flood;
    int late;
    int held_bins [4][4];
    next_tag = 8'h0D;
    set_rate(1);
    hit_drops_exact = 0;
    add_workload(6, c, 8, 30, 0);
    wait_event_started(3);
    sys_cycles(rand_range(0, 30));

    // two tracks a partition over full bins, where every layer-B hit matches every candidate, so
    // both readers stall inside this event while its marker has already passed
    ready_mode = 2;
    pace_hits = 0;
    flood = events.size();
    ev = open_event();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2; i++) begin
        held_bins[s][2 * i] = i == 0 ? rand_range(1, 6) : rand_range(8, 14);
        held_bins[s][2 * i + 1] = held_bins[s][2 * i] + 1;
        void'(add_flood_track(ev, c, s * 1024 + rand_range(40, 980), held_bins[s][2 * i]));
      end
    end
    close_event(ev);

    // hits in every bin, so that a slot taken too early is overwritten where it is read
    for (int n = 0; n < 23; n++) begin
      ev = open_event();
      for (int s = 0; s < 4; s++)
        for (int i = 0; i < 8; i++) void'(ev.add_random_track(rng, c, s, 0));
      ev.add_background(rng, c, 30);
      for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, 16);
      if (n < 8)
        for (int s = 0; s < 4; s++)
          for (int j = 0; j < 4; j++)
            for (int i = 0; i < 9; i++)
              void'(ev.add_hit(rng, 1, s * 1024 + rand_range(0, 1023), 64 * held_bins[s][j] + rand_range(0, 63)));
      close_event(ev);
    end

    // release in mid-event on a full ring
    late = flood + 8;
    for (int k = 4; k < 8; k++) bins_first(events[late], k, held_bins[k - 4]);
    for (int k = 0; k < 8; k++)
      hold_word[k] = k < 4 ? 0 : max2(events[late].words[k].size() * 3 / 4, 37);
    hold_event = late;
    for (int k = 0; k < 8; k++)
      while (hit_event_ptr[k] < late || hit_word_ptr[k] < hold_word[k]) @(posedge clk_sys);
    note($sformatf("hit streams held inside event %0d", late));
    #2000.0;
    ready_mode = 0;
    while (!events[flood].has_trailer) @(posedge clk_ro);
    sys_cycles(20);
    hold_event = -1;

    for (int k = 0; k < 8; k++) while (hit_event_ptr[k] < flood + 24) @(posedge clk_sys);
    note("hit streams 24 events past the stall");

    held_slot_case(c, 1);
    held_slot_case(c, 0);

    pace_hits = 1;
    add_workload(14, c, 8, 30, 0);
    ready_mode = 1;
    ready_percent = 40;
    #10000.0;
    ready_mode = 0;
    drain(20000.0);

    // the bench takes twelve runs at most, so this run also carries the long stall
    if (stall_length(300) > 0) stall_readout(c, stall_length(300), 1, 300);

    foreach (events[e]) events[e].droppable = 1;
    foreach (held_events[i]) events[held_events[i]].droppable = 0;
    if (stall_first >= 0) mark_free_rings(stall_first);
    check_all();
    if (stall_first >= 0) check_stall();
    foreach (held_events[i]) begin
      if (!events[held_events[i] + 8].has_trailer || !events[held_events[i] + 8].trailer[33])
        fail($sformatf("event %0d was not dropped in layer B of sector 2, although the reader of event %0d held a slot",
                       held_events[i] + 8, held_events[i]));
    end
    if (events_with_drops == 0) fail("no event was dropped, so the ring never filled");
    if (events[late].has_trailer)
      note($sformatf("event %0d, held in its streams: trailer %016x", late, events[late].trailer));
    for (int e = events.size() - 5; e < events.size(); e++)
      if (events[e].has_trailer && events[e].trailer[38:31] != 0)
        fail($sformatf("event %0d still dropped after the ring drained", e));
    check_counters(1, 1);
  endtask

  // special windows, loads and timing

  task automatic test_corners();
    config_t c = default_config();
    config_t wide;
    roi_event ev;
    track_t t;
    point_t pa;
    point_t pb;
    int rows [9];
    int edges [5];
    int first;

    next_tag = 8'hF4;
    set_rate(1);
    ready_mode = 1;
    ready_percent = 70;
    add_workload(3, c, 8, 30, 2);

    // sector 3 empty, its layer-B hits 25 cycles after the end-of-event word
    ev = open_event();
    for (int s = 0; s < 3; s++)
      for (int i = 0; i < 10 + s; i++) void'(ev.add_random_track(rng, c, s, 2));
    ev.add_background(rng, c, 30);
    ev.add_sector_noise(rng, 0, 3, 12);
    ev.add_sector_noise(rng, 1, 3, 12);
    ev.trail_delay[7] = 25;
    close_event(ev);
    add_workload(2, c, 8, 30, 2);

    // unequal loads
    add_loaded_event(c, 20, 2, 8, 0, 3);
    add_loaded_event(c, 0, 0, 0, 24, 3);
    add_loaded_event(c, 1, 30, 1, 0, 2);
    add_loaded_event(c, 3, 0, 25, 4, 3);
    add_loaded_event(c, 16, 0, 0, 16, 4);

    // windows over two bins, so both banks of a layer
    ev = open_event();
    for (int i = 0; i < 16; i++)
      void'(ev.add_track(rng, c, rand_range(0, 4095), 64 * rand_range(1, 15) + rand_range(-5, 4),
                      rand_range(-512, 511), rand_range(-32, 31), 1, 6));
    ev.add_background(rng, c, 30);
    close_event(ev);

    // sector edges, column 0 included
    edges[0] = -20;
    edges[1] = -3;
    edges[2] = 0;
    edges[3] = 2;
    edges[4] = 17;
    ev = open_event();
    for (int s = 0; s < 4; s++)
      foreach (edges[i])
        void'(ev.add_track(rng, c, s * 1024 + edges[i], rand_range(0, 1023), rand_range(-64, 63),
                        rand_range(-64, 63), 1, 4));
    close_event(ev);

    // ends of the row range
    rows[0] = 0;
    rows[1] = 1;
    rows[2] = 5;
    rows[3] = 63;
    rows[4] = 64;
    rows[5] = 1018;
    rows[6] = 1023;
    rows[7] = -300;
    rows[8] = 1500;
    ev = open_event();
    foreach (rows[i])
      void'(ev.add_track(rng, c, rand_range(0, 4095), rows[i], rand_range(-256, 255),
                      rand_range(-16, 15), 1, 4));
    close_event(ev);

    // more than eight candidates, and full bins on both layers
    ev = open_event();
    t = ev.add_track(rng, c, 1500, 575, 0, 0, 1, 0);
    pa = layer_point(t, c.radius_a);
    for (int i = 0; i < 12; i++) begin
      void'(ev.add_hit(rng, 0, pa.gcol + i - 6, pa.row + i % 3 - 1));
      void'(ev.add_hit(rng, 1, pa.gcol + i - 6, pa.row + i % 3 - 1));
    end
    t = ev.add_track(rng, c, 2500, 700, 0, 0, 1, 0);
    pa = layer_point(t, c.radius_a);
    for (int i = 0; i < 11; i++) void'(ev.add_hit(rng, 0, pa.gcol + 40 + i, pa.row));
    t = ev.add_track(rng, c, 600, 300, 0, 0, 1, 0);
    pb = layer_point(t, c.radius_b);
    for (int i = 0; i < 10; i++) void'(ev.add_hit(rng, 1, pb.gcol - 60 - i, pb.row));
    t = ev.add_track(rng, c, 3300, 570, 0, 0, 1, 0);
    pb = layer_point(t, c.radius_b);
    for (int i = 0; i < 9; i++) void'(ev.add_hit(rng, 1, pb.gcol + 100 + i, 580));
    for (int i = 0; i < 8; i++) void'(ev.add_random_track(rng, c, i % 4, 2));
    close_event(ev);

    // layer-B windows that leave the sector
    ev = open_event();
    for (int s = 0; s < 4; s++) begin
      void'(ev.add_track(rng, c, s * 1024 + 1000, rand_range(100, 900), rand_range(3000, 6000), 0, 1, 2));
      void'(ev.add_track(rng, c, s * 1024 + 30, rand_range(100, 900), -rand_range(3000, 6000), 0, 1, 2));
    end
    close_event(ev);

    // an event without tracks, one without hits, one with neither
    ev = open_event();
    for (int k = 0; k < 8; k++) ev.add_sector_noise(rng, k / 4, k % 4, 6);
    close_event(ev);
    ev = open_event();
    for (int i = 0; i < 8; i++)
      void'(ev.add_track(rng, c, rand_range(0, 4095), rand_range(0, 1023), 0, 0, 0, 0));
    close_event(ev);
    ev = open_event();
    close_event(ev);

    // configuration change while tracks flow
    first = events.size();
    add_workload(8, c, 8, 30, 2);
    wait_event_started(first + 2);
    wide = c;
    wide.half_col_a = 30;
    wide.tol_row = 6;
    wide.tol_col = 2;
    cfg_write(ADDR_WINDOW_A, window_register(wide.half_col_a, wide.half_row_a));
    cfg_write(ADDR_MATCH, match_register(wide));
    add_workload(4, wide, 8, 30, 2);

    drain(20000.0);
    check_all();
    check_counters(1, 1);
  endtask

  // random mixes

  task automatic test_random();
    config_t c;
    roi_event ev;
    track_t t;
    point_t pa;
    int last;
    next_tag = 8'(rand32());
    if (seed % 2 == 1) set_rate(1);
    ready_mode = 1;
    ready_percent = rand_range(30, 100);
    for (int block = 0; block < 3; block++) begin
      c = random_config();
      write_config(c);
      for (int n = 0; n < 8; n++) begin
        ev = open_event();
        for (int s = 0; s < 4; s++)
          for (int i = rand_range(0, 10); i > 0; i--)
            void'(ev.add_random_track(rng, c, s, chance(10) ? rand_range(10, 16) : rand_range(0, 6)));
        // a crowded window across a bin edge, for cand_full
        if (chance(30)) begin
          t = ev.add_track(rng, c, rand_range(0, 4095), 64 * rand_range(1, 15), rand_range(-256, 255),
                           rand_range(-64, 63), 1, 4);
          pa = layer_point(t, c.radius_a);
          for (int j = 0; j < 12; j++)
            void'(ev.add_hit(rng, 0, pa.gcol + rand_range(-min2(c.half_col_a, 3), min2(c.half_col_a, 3)),
                             pa.row + rand_range(-min2(c.half_row_a, 2), min2(c.half_row_a, 1))));
        end
        ev.add_background(rng, c, rand_range(0, 60));
        if (chance(25)) ev.trail_delay[rand_range(0, 7)] = rand_range(0, 40);
        close_event(ev);
      end
      last = events.size() - 1;
      wait_event_started(last - 2);
    end
    drain(40000.0);
    check_all();
    check_counters(1, 1);
  endtask

  // vectors from the Python model

  int vector_points = 0;
  int vector_beats = 0;
  int vector_events = 0;
  int vector_doublets = 0;

  window_t vec_w [4];
  track_t vec_track;
  logic [7:0] vec_tag;
  bit vec_seen [4];
  bit vec_open = 0;

  roi_event file_ev;
  config_t file_cfg;
  logic [63:0] file_doublets[$];
  logic [63:0] file_trailer;
  bit file_has_trailer;
  int block_start[$];
  config_t block_cfg[$];

  function automatic void close_vector();
    if (!vec_open) return;
    for (int s = 0; s < 4; s++)
      if (vec_w[s].valid && !vec_seen[s])
        fail($sformatf("vector: sector %0d window of track %02x is missing from the file", s,
                       vec_track.ident));
    vec_open = 0;
  endfunction


  function automatic void close_file_event();
    sector_store stores [4];
    track_outcome out;
    logic [63:0] mine[$];
    bit cand_full = 0;
    bit bin_full = 0;
    logic [63:0] trailer;
    if (file_ev == null) return;
    file_ev.fill_stores(stores);
    foreach (file_ev.tracks[t]) begin
      out = track_output(file_ev.tag, file_ev.tracks[t], file_cfg, stores);
      foreach (out.words[i]) mine.push_back(out.words[i]);
      for (int s = 0; s < 4; s++) begin
        cand_full |= out.cand_full[s];
        bin_full |= out.bin_full[s];
      end
    end
    mine.sort();
    file_doublets.sort();
    if (!equal_words(mine, file_doublets))
      fail($sformatf("vector event %02x: bench model gives%s, file has%s", file_ev.tag,
                     words_text(mine), words_text(file_doublets)));
    trailer = trailer_word(file_ev.tag, mine.size(), 4'h0, 4'h0, cand_full, bin_full);
    if (!file_has_trailer || trailer !== file_trailer)
      fail($sformatf("vector event %02x: bench trailer %016x, file %016x", file_ev.tag, trailer,
                     file_trailer));
    vector_events++;
    vector_doublets += mine.size();
    append_event(file_ev);
    file_ev = null;
    file_doublets.delete();
    file_has_trailer = 0;
  endfunction

  task automatic read_vectors(string path);
    int fd;
    int n;
    string line;
    logic [31:0] f [20];
    int z_a;
    int z_b;
    int sector;
    logic [63:0] beat0;
    logic [63:0] beat1;
    logic [63:0] want0;
    logic [63:0] want1;
    config_t c;
    point_t pa;
    point_t pb;
    logic [3:0] mask;
    track_t t;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      case (line[0])
        "x": begin
          close_vector();
          n = $sscanf(line, "x %h %h %h %h %h %h %h %h %h %h %h %h %d %h %h %h %d %h %h %h",
                      f[0], f[1], f[2], f[3], f[4], f[5], f[6], f[7], f[8], f[9], f[10],
                      f[11], z_a, f[12], f[13], f[14], z_b, f[15], f[16], f[17]);
          if (n != 20) fail($sformatf("vector line not understood: %s", line));
          c = config_from_registers(f[2], f[3], f[4], f[5], f[6]);
          vec_tag = f[0][7:0];
          vec_track.ident = f[1][7:0];
          vec_track.curv = f[7][15:0];
          vec_track.phi = f[8][15:0];
          vec_track.z0 = f[9][15:0];
          vec_track.cot = f[10][15:0];
          pa = layer_point(vec_track, c.radius_a);
          pb = layer_point(vec_track, c.radius_b);
          if (pa.phi != f[11] || pa.z != z_a || pa.row != f[12] || pa.gcol != f[13] ||
              pb.phi != f[14] || pb.z != z_b || pb.row != f[15] || pb.gcol != f[16])
            fail($sformatf("vector: layer points differ for %s", line));
          route(vec_track, c, vec_w);
          for (int s = 0; s < 4; s++) begin
            mask[s] = vec_w[s].valid;
            vec_seen[s] = 0;
          end
          if (mask != f[17][3:0]) fail($sformatf("vector: sectors %h, file %h for %s", mask, f[17], line));
          vector_points++;
          vec_open = 1;
        end
        "w": begin
          n = $sscanf(line, "w %d %h %h", sector, beat0, beat1);
          if (n != 3 || sector < 0 || sector > 3) fail($sformatf("vector line not understood: %s", line));
          else begin
            window_beats(vec_tag, vec_track, vec_w[sector], want0, want1);
            if (!vec_w[sector].valid || want0 !== beat0 || want1 !== beat1)
              fail($sformatf("vector: sector %0d beats %016x %016x, file %016x %016x", sector,
                             want0, want1, beat0, beat1));
            vec_seen[sector] = 1;
            vector_beats++;
          end
        end
        "c": begin
          close_vector();
          close_file_event();
          n = $sscanf(line, "c %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4]);
          file_cfg = config_from_registers(f[0], f[1], f[2], f[3], f[4]);
          block_start.push_back(events.size());
          block_cfg.push_back(file_cfg);
        end
        "e": begin
          close_vector();
          close_file_event();
          n = $sscanf(line, "e %h %d", f[0], f[1]);
          file_ev = new(f[0][7:0]);
          if (events.size() > 0 && f[0][7:0] != 8'(events[$].tag + 1))
            fail($sformatf("vector events out of tag order at %s", line));
        end
        "t": begin
          n = $sscanf(line, "t %h %h %h %h %h", f[0], f[1], f[2], f[3], f[4]);
          t.ident = f[0][7:0];
          t.curv = f[1][15:0];
          t.phi = f[2][15:0];
          t.z0 = f[3][15:0];
          t.cot = f[4][15:0];
          file_ev.tracks.push_back(t);
        end
        "h": begin
          n = $sscanf(line, "h %d %h", sector, f[0]);
          file_ev.words[sector].push_back(f[0]);
        end
        "d": begin
          n = $sscanf(line, "d %h", beat0);
          file_doublets.push_back(beat0);
        end
        "r": begin
          n = $sscanf(line, "r %h", beat0);
          file_trailer = beat0;
          file_has_trailer = 1;
        end
        default: fail($sformatf("vector line not understood: %s", line));
      endcase
    end
    close_vector();
    close_file_event();
    $fclose(fd);
    note($sformatf("vectors: %0d layer points, %0d window beats, %0d events, %0d doublets agree",
                   vector_points, vector_beats, vector_events, vector_doublets));
    if (vector_points == 0 || vector_events == 0) fail("vector file holds no vectors");
  endtask

  task automatic test_vectors();
    next_tag = 8'h00;
    set_rate(1);
    track_stop_at = 0;
    hit_stop_at = 0;
    read_vectors("tests/cases/roi_vectors.txt");
    foreach (block_start[b]) begin
      if (block_start[b] > 0) wait_trailers(block_start[b] - 1, 20000.0);
      write_config(block_cfg[b]);
      track_stop_at = b + 1 < block_start.size() ? block_start[b + 1] : -1;
      hit_stop_at = track_stop_at;
    end
    drain(20000.0);
    check_all();
    check_counters(1, 1);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "reduced": test_reduced();
      "rate_switch": test_rate_switch();
      "reset_sys": test_reset(RESET_SYS);
      "reset_core": test_reset(RESET_CORE);
      "reset_ro": test_reset(RESET_RO);
      "reset_cfg": test_reset_cfg();
      "ring_full": test_ring_full();
      "readout_stall": test_readout_stall();
      "reset_core_stall": test_reset_core_stall();
      "reset_core_hold": test_reset_core_hold();
      "pll_loss": test_pll_loss();
      "pll_return": test_pll_return();
      "ack_bound": test_ack_bound();
      "corners": test_corners();
      "vectors": test_vectors();
      "random": test_random();
      default: fail($sformatf("no test named %s", name));
    endcase
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = new(seed, test_name);
    for (int k = 0; k < 8; k++) begin
      hit_valid[k] = 0;
      hit_data[k] = '0;
    end
    $display("cebalrai_roi_tb %s seed %0d", test_name, seed);
    start_up();
    run_test(test_name);
  end

  // watchdog

  // a run whose traffic needs longer moves the limit on while it waits
  initial begin
    if ($value$plusargs("limit_us=%f", watchdog_us)) watchdog_set = 1;
    while ($realtime < watchdog_us * 1000.0 - 1.0) #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog: run still going after %0.0f us (next readout event %0d of %0d)",
                   watchdog_us, mon_next, events.size()));
    $display("BENCH FAIL watchdog in %s", test_name);
    $finish;
  end

endmodule
