module slot_ctl_test;
  import roi_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic rst_start_n = 0;
  logic ring_clear = 0;
  logic [1:0] record_valid = 0;
  logic [1:0][9:0] record_data = 0;
  logic take_valid = 0;
  logic take_marker = 0;
  logic [7:0] take_tag = 0;
  logic [READERS-1:0] dispatch = 0;
  logic [READERS-1:0] reader_busy = 0;
  logic [READERS-1:0][7:0] reader_tag = 0;
  logic [READERS-1:0][1:0][SLOTS-1:0] match;
  logic [READERS-1:0][1:0] dropped;
  logic [1:0][3:0] release_gray;
  logic choose = 0;
  logic count_pending = 0;

  roi_slot_ctl dut (
    .clk_core(clk), .rst_core_n(rst_n), .rst_start_n(rst_start_n), .ring_clear(ring_clear),
    .record_valid(record_valid), .record_data(record_data), .choose(choose), .count_pending(count_pending),
    .take_valid(take_valid), .take_marker(take_marker), .take_tag(take_tag),
    .dispatch(dispatch), .reader_busy(reader_busy), .reader_tag(reader_tag),
    .match(match), .dropped(dropped), .release_gray(release_gray)
  );

  always #5 clk = ~clk;

  int errors = 0;
  int cycle = 0;
  longint closed_upto[2];
  longint slot_ev[2][8];
  int wfill[2];
  int wrel[2];
  int wpub[2];
  longint last_seen[2];
  int lead_errors = 0;
  longint prev_lead[2];
  bit prev_ok[2];
  longint stream_next[2];
  longint reader_ev[READERS];
  bit busy[READERS];
  bit decided[READERS];
  int timer[READERS];
  longint take_next;
  int tracks_left;
  longint front_ev;
  bit front_marker_m;
  bit front_ok;
  longint releases[2];
  longint found_count, drop_count, max_lead;
  longint max_ahead = 0;

  // phase knobs
  int p_stream = 30;
  int p_take = 50;
  int lose_percent = 0;
  longint stream_ahead = 30;
  bit clearing = 0;
  int skip_percent = 0;
  int drain_left[2];
  int count_left[2];
  longint count_value[2];
  int count_entry[2];
  int after_left[2];
  int marker_left[2];

  function automatic int gray2bin(logic [3:0] g);
    logic [3:0] b;
    b[3] = g[3]; b[2] = b[3] ^ g[2]; b[1] = b[2] ^ g[1]; b[0] = b[1] ^ g[0];
    return int'(b);
  endfunction

  function automatic bit chance(int p);
    return ($urandom_range(99) < p);
  endfunction

  task automatic fail(string m);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, m);
  endtask

  // one cycle, inputs driven after the edge and outputs checked before the next
  task automatic step();
    #1;
    // checks on the current outputs
    for (int r = 0; r < READERS; r++) begin
      if (!busy[r] || !rst_n || dispatch[r] || reader_tag[r] != 8'(reader_ev[r])) continue;
      for (int l = 0; l < 2; l++) begin
        if (match[r][l] != 0) begin
          if ($countones(match[r][l]) != 1) fail($sformatf("reader %0d layer %0d matches %b", r, l, match[r][l]));
          for (int s = 0; s < 8; s++) if (match[r][l][s]) begin
            if (slot_ev[l][s] != reader_ev[r])
              fail($sformatf("reader %0d event %0d matches layer %0d slot %0d of event %0d (tags %0d %0d dut %0d occ %b)", r, reader_ev[r], l, s, slot_ev[l][s], reader_tag[r], dut.slot_tag[l][s], dut.reader_tag[r], dut.occupied[l]));
          end
          if (dropped[r][l]) fail("match and dropped");
        end
        if (dropped[r][l]) begin
          if (closed_upto[l] < reader_ev[r]) fail($sformatf("reader %0d event %0d dropped in layer %0d, closed only to %0d", r, reader_ev[r], l, closed_upto[l]));
          for (int k = wrel[l]; k < wfill[l]; k++)
            if (slot_ev[l][k % 8] == reader_ev[r]) fail($sformatf("reader %0d event %0d dropped in layer %0d but stored", r, reader_ev[r], l));
        end
      end
    end

    @(posedge clk);
    cycle++;
    #1;
    for (int r = 0; r < READERS; r++) if (dispatch[r]) reader_tag[r] = 8'(reader_ev[r]);

    // lead against the reference
    if (rst_n && front_ok && !clearing) begin
      for (int l = 0; l < 2; l++) begin
        longint dl = (l == 0) ? longint'($signed(dut.lead[0])) : longint'($signed(dut.lead[1]));
        if (dut.lead_valid[l] && prev_ok[l] && dl != prev_lead[l] && lead_errors < 5) begin
          lead_errors++;
          fail($sformatf("layer %0d lead %0d, expected %0d", l, dl, prev_lead[l]));
        end
      end
    end

    for (int l = 0; l < 2; l++) begin
      prev_lead[l] = last_seen[l] - front_ev;
      prev_ok[l] = front_ok && !clearing;
    end

    // releases seen at the edge
    for (int l = 0; l < 2 && !clearing; l++) begin
      int p = (l == 0) ? int'(dut.g_layer[0].released) : int'(dut.g_layer[1].released);
      int q = gray2bin(release_gray[l]);
      while ((((wpub[l] % 16) + 16) % 16) != q) begin
        wpub[l]++;
        if (wpub[l] > wrel[l] + 1) fail("published ahead of released");
      end
      while ((wrel[l] % 16) != p) begin
        longint e = slot_ev[l][wrel[l] % 8];
        if (wrel[l] >= wfill[l]) begin
          fail($sformatf("layer %0d released an empty slot", l));
          break;
        end
        if (closed_upto[1 - l] < e) fail($sformatf("layer %0d released event %0d, other layer closed to %0d", l, e, closed_upto[1 - l]));
        if (!front_ok || (front_marker_m ? front_ev : front_ev - 1) < e) fail($sformatf("layer %0d released event %0d, front %0d", l, e, front_ev));
        for (int r = 0; r < READERS; r++) if (busy[r] && reader_ev[r] == e) fail($sformatf("layer %0d released event %0d held by reader %0d", l, e, r));
        wrel[l]++;
        releases[l]++;
      end
    end

    // readers finish after a decision
    for (int r = 0; r < READERS; r++) begin
      if (!busy[r]) continue;
      if (decided[r]) begin
        if (timer[r] == 0) busy[r] = 0;
        else timer[r]--;
      end else if (reader_tag[r] == 8'(reader_ev[r])) begin
        bit found = |match[r][0] && |match[r][1];
        bit known = (|match[r][0] || dropped[r][0]) && (|match[r][1] || dropped[r][1]);
        if (found || (known && |dropped[r])) begin
          decided[r] = 1;
          timer[r] = $urandom_range(found ? 20 : 2);
          if (found) found_count++; else drop_count++;
        end
      end
    end

    // streams, and after a clear has begun the records written before it, the flagged entries with the
    // count of the trailers that found the buffer full, one byte each from the lowest, records written
    // during the clear, none with a slot, and the marker of the writer leaving its clear
    record_valid = 0;
    for (int l = 0; l < 2; l++) begin
      bit behind = drain_left[l] > 0 || count_left[l] > 0 || after_left[l] > 0 || marker_left[l] > 0;
      if (drain_left[l] > 0) begin
        if (chance(50)) begin
          longint e = stream_next[l];
          stream_next[l]++;
          drain_left[l]--;
          record_valid[l] = 1;
          record_data[l] = {1'b0, 8'(e), 1'($urandom_range(1))};
          closed_upto[l] = e;
          last_seen[l] = e;
        end
      end else if (count_left[l] > 0) begin
        if (chance(60)) begin
          longint rest = longint'(count_left[l]) >> (8 * (count_entry[l] + 1));
          bit last = (rest == 0) || count_entry[l] == 3;
          record_valid[l] = 1;
          record_data[l] = {1'b1, 8'(longint'(count_left[l]) >> (8 * count_entry[l])), last};
          count_entry[l]++;
          if (last) begin
            stream_next[l] += count_left[l];
            closed_upto[l] = stream_next[l] - 1;
            last_seen[l] = stream_next[l] - 1;
            count_left[l] = 0;
            count_entry[l] = 0;
          end
        end
      end else if (after_left[l] > 0) begin
        if (chance(20)) begin
          longint e = stream_next[l];
          stream_next[l]++;
          after_left[l]--;
          record_valid[l] = 1;
          record_data[l] = {1'b0, 8'(e), 1'b0};
          closed_upto[l] = e;
          last_seen[l] = e;
        end
      end else if (marker_left[l] > 0 && !ring_clear) begin
        if (chance(50)) begin
          marker_left[l] = 0;
          record_valid[l] = 1;
          record_data[l] = {1'b1, 8'd0, 1'b1};
        end
      end
      if (!behind && !ring_clear && chance(p_stream) && stream_next[l] < take_next + stream_ahead) begin
        longint e = stream_next[l];
        bit lose = chance(lose_percent);
        bit room = (wfill[l] - wpub[l]) < 8;
        stream_next[l]++;
        if (!lose) begin
          record_valid[l] = 1;
          record_data[l] = {1'b0, 8'(e), room};
          closed_upto[l] = e;
          last_seen[l] = e;
          if (room) begin
            longint oldest_in_core = front_ev;
            for (int r = 0; r < READERS; r++) if (busy[r] && reader_ev[r] < oldest_in_core) oldest_in_core = reader_ev[r];
            if (front_ok && e - oldest_in_core > max_ahead) max_ahead = e - oldest_in_core;
            if (front_ok && e - oldest_in_core > 255 - BEHIND_LIMIT && lead_errors < 5) begin
              lead_errors++;
              fail($sformatf("layer %0d stores event %0d with front %0d, fill %0d pub %0d rel %0d gray %b hold %b", l, e, front_ev, wfill[l], wpub[l], wrel[l], release_gray[l], l == 0 ? dut.g_layer[0].hold : dut.g_layer[1].hold));
            end
            slot_ev[l][wfill[l] % 8] = e;
            wfill[l]++;
          end
        end
      end
    end

    // track link
    take_valid = 0;
    dispatch = 0;
    if (rst_n && chance(p_take) && take_next < stream_next[0] + 40 && take_next < stream_next[1] + 40) begin
      if (tracks_left == 0 && chance(skip_percent)) begin
        take_next++;
        tracks_left = $urandom_range(3);
      end else if (tracks_left > 0) begin
        for (int r = 0; r < READERS; r++) begin
          if (!busy[r] && dispatch == 0) begin
            dispatch[r] = 1;
            busy[r] = 1;
            decided[r] = 0;
            reader_ev[r] = take_next;
          end
        end
        if (dispatch != 0) begin
          take_valid = 1;
          take_marker = 0;
          take_tag = 8'(take_next);
          tracks_left--;
        end
      end else begin
        bit blocked = 0;
        for (int r = 0; r < READERS; r++) if (busy[r] && reader_ev[r] < take_next) blocked = 1;
        if (!blocked) begin
          take_valid = 1;
          take_marker = 1;
          take_tag = 8'(take_next);
          take_next++;
          tracks_left = $urandom_range(3);
        end
      end
      if (take_valid) begin
        front_ev = take_marker ? take_next - 1 : take_next;
        front_marker_m = take_marker;
        front_ok = 1;
      end
    end
    reader_busy = 0;
    for (int r = 0; r < READERS; r++) reader_busy[r] = busy[r] & ~dispatch[r];
    for (int r = 0; r < READERS; r++) if (busy[r] && !dispatch[r]) reader_busy[r] = 1;
    if (stream_next[0] - take_next > max_lead) max_lead = stream_next[0] - take_next;
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  // the track side takes until it is close to the slower stream, while both go on slowly
  task automatic catch_up();
    int cycles = 0;
    stream_ahead = 3000000;
    p_take = 100; p_stream = 2;
    while (take_next < stream_next[0] - 20 && take_next < stream_next[1] - 20 && cycles < 100000) begin
      run(100);
      cycles += 100;
    end
    if (cycles >= 100000)
      fail($sformatf("track side still at %0d, streams at %0d and %0d", take_next, stream_next[0], stream_next[1]));
    p_stream = 10;
    run(2000);
  endtask

  // then the streams run ahead while the track side takes nothing
  task automatic streams_ahead(longint ahead);
    catch_up();
    p_take = 0; p_stream = 100;
    while (stream_next[0] < take_next + ahead || stream_next[1] < take_next + ahead) step();
  endtask

  // A clk_core reset alone keeps the leads, the last take and the last records, so the reference keeps
  // its front. The events whose tracks were in flight are lost, and the streams pass some trailers while
  // clk_core is stopped or the core is in reset.
  task automatic core_reset(int in_flight, int passed);
    $display("core reset: streams %0d and %0d events past the track side, %0d events lost in flight, %0d trailers passed",
             stream_next[0] - take_next, stream_next[1] - take_next, in_flight, passed);
    rst_n = 0;
    ring_clear = 1;
    clearing = 1;
    take_next += in_flight;
    tracks_left = $urandom_range(3);
    for (int r = 0; r < READERS; r++) busy[r] = 0;
    run(4);
    rst_n = 1;
    run(4);
    clear_ring(passed);
  endtask

  // A ring clear as the partition runs it. The writers' acknowledge comes a few cycles after the clear
  // begins, whatever is still in the buffer: records written before the clear, with their slots, a
  // group of flagged entries with the count of the trailers past a full buffer, and records written
  // during the clear. Behind them comes the marker, after which the writers store again. A count of
  // 16 or more holds the ring until it has been taken.
  task automatic clear_ring(int passed);
    int drained;
    ring_clear = 1;
    clearing = 1;
    choose = 1;
    for (int l = 0; l < 2; l++) begin
      wfill[l] = 0;
      wrel[l] = 0;
      wpub[l] = 0;
      drain_left[l] = (passed < 8) ? $urandom_range(passed) : $urandom_range(8);
      count_left[l] = passed - drain_left[l];
      after_left[l] = $urandom_range(3);
      marker_left[l] = 1;
    end
    count_pending = count_left[0] >= 16 || count_left[1] >= 16;
    run(1 + $urandom_range(6));
    choose = 0;
    run(1 + $urandom_range(2));
    for (int l = 0; l < 2; l++) wpub[l] = (gray2bin(release_gray[l]) == 8) ? -8 : 0;
    ring_clear = 0;
    while (drain_left[0] > 0 || drain_left[1] > 0 || count_left[0] > 0 || count_left[1] > 0) step();
    run(2 + $urandom_range(4));
    count_pending = 0;
    while (after_left[0] > 0 || after_left[1] > 0 || marker_left[0] > 0 || marker_left[1] > 0) step();
    run(2);
    clearing = 0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int l = 0; l < 2; l++) begin
      closed_upto[l] = -1;
      stream_next[l] = 1000;
      wfill[l] = 0;
      wrel[l] = 0;
      wpub[l] = 0;
      marker_left[l] = 1;
    end
    take_next = 1000;
    tracks_left = 2;
    front_ok = 0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1;
    rst_start_n = 1;

    // normal traffic
    run(5000);
    $display("normal: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // long track stall, streams far ahead
    stream_ahead = 3000000;
    p_take = 0; p_stream = 100;
    run(5000);
    p_take = 100; p_stream = 10;
    run(20000);
    $display("after long stall: found %0d dropped %0d releases %0d %0d max lead %0d", found_count, drop_count, releases[0], releases[1], max_lead);

    // stalls past the tag half range, from a balanced start
    p_take = 100; p_stream = 5;
    run(30000);
    $display("caught up: lead %0d", stream_next[0] - take_next);
    for (int k = 0; k < 6; k++) begin
      p_take = 0; p_stream = 100;
      run(150 + 150 * k);
      p_take = 100; p_stream = 10;
      run(10000);
    end
    $display("after medium stalls: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // lost records and skipped events
    lose_percent = 10; skip_percent = 10; p_stream = 40; p_take = 60;
    run(8000);
    lose_percent = 0; skip_percent = 0;

    // clk_sys reset: the ring is emptied while the core goes on
    p_stream = 30; p_take = 50;
    run(500);
    clear_ring($urandom_range(12));
    for (int l = 0; l < 2; l++) stream_next[l] += 20;
    run(5000);
    $display("after ring clear: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // clk_core stopped across a full buffer without a reset: the writers clear the ring for the count
    streams_ahead($urandom_range(20, 90));
    clear_ring($urandom_range(300, 2000));
    p_take = 0; p_stream = 100;
    run(300);
    catch_up();
    $display("after core stop without reset: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // clk_core reset with the streams past the tag half range, then several hundred events ahead
    streams_ahead($urandom_range(130, 250));
    core_reset($urandom_range(40), $urandom_range(4));
    catch_up();
    $display("after core reset: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);
    streams_ahead($urandom_range(300, 900));
    core_reset($urandom_range(40), $urandom_range(4));
    catch_up();
    $display("after core reset far ahead: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // clk_core stopped while the streams pass more trailers than the tags can tell apart, and a stop of
    // 100 to 255 trailers after which the hold must apply from the first event
    core_reset($urandom_range(40), $urandom_range(300, 2000));
    catch_up();
    $display("after long core stop: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);
    core_reset($urandom_range(40), $urandom_range(120, 255));
    p_take = 0; p_stream = 100;
    run(300);
    catch_up();
    $display("after core stop past the hold: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // balanced again
    stream_ahead = 30; p_take = 70; p_stream = 30;
    run(20000);
    $display("balanced: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);

    // a stop across more trailers than three bytes of the count hold, whose last byte must land at its place
    clear_ring(int'(32'h00ff_ffff) + $urandom_range(2, 5000));
    p_take = 50; p_stream = 30;
    run(2000);
    $display("after a stop of over 2^24 trailers: lead %0d", stream_next[0] - take_next);

    // a start, as from power-on: both resets, with the streams and the track side close together
    rst_n = 0;
    rst_start_n = 0;
    ring_clear = 1;
    clearing = 1;
    if (stream_next[1] > stream_next[0]) stream_next[0] = stream_next[1];
    stream_next[1] = stream_next[0];
    take_next = stream_next[0] - 10;
    tracks_left = 1;
    for (int r = 0; r < READERS; r++) busy[r] = 0;
    front_ok = 0;
    run(4);
    rst_n = 1;
    rst_start_n = 1;
    run(4);
    clear_ring(1);
    run(5000);
    $display("after start: found %0d dropped %0d releases %0d %0d", found_count, drop_count, releases[0], releases[1]);
    stream_ahead = 3000000;

    // streams then a long stall again with random knobs
    for (int k = 0; k < 10; k++) begin
      p_take = $urandom_range(100); p_stream = $urandom_range(100);
      run($urandom_range(4000));
    end

    // drain: streams close everything, tracks finish
    p_take = 100; p_stream = 100;
    run(3000);
    p_take = 100; p_stream = 0;
    run(3000);
    p_stream = 100;
    run(200);
    p_take = 0; p_stream = 0;
    run(200);
    for (int r = 0; r < READERS; r++) if (busy[r]) fail($sformatf("reader %0d still busy with event %0d", r, reader_ev[r]));
    $display("end: found %0d dropped %0d releases %0d %0d, stored left %0d %0d, max lead %0d",
             found_count, drop_count, releases[0], releases[1], wfill[0] - wrel[0], wfill[1] - wrel[1], max_lead);
    $display("most a slot was stored ahead of the oldest event in the core: %0d", max_ahead);
    $display(errors == 0 ? "UNIT PASS" : $sformatf("UNIT FAIL %0d errors", errors));
    $finish;
  end
endmodule
