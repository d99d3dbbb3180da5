module roi_sector
  import roi_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_sys,
  input  logic        rst_core_n,
  input  logic        rst_sys_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        hit_a_valid,
  input  logic [31:0] hit_a_data,
  input  logic        hit_b_valid,
  input  logic [31:0] hit_b_data,

  input  logic        win_valid,
  input  logic        win_first,
  input  logic [63:0] win_data,
  output logic        win_ready,

  output logic        dbl_valid,
  output logic        dbl_first,
  output logic [31:0] dbl_data,
  input  logic        dbl_ready,

  input  logic [3:0]  par_tol_row,
  input  logic [3:0]  par_tol_col,
  output logic        par_drop_a,
  output logic        par_drop_b
);

  localparam int COUNT_WIDTH = $clog2(MATCH_QUEUE_DEPTH) + 1;

  // resets
  logic core_rst_n;
  logic sys_rst_n;
  logic start_rst_n;

  roi_reset_sync u_reset_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_n)
  );

  roi_reset_sync u_reset_sys (
    .clk(clk_sys),
    .rst_n(rst_sys_n),
    .scan_mode(scan_mode),
    .rst_sync_n(sys_rst_n)
  );

  // A start resets both domains together. Only a start clears the slot control's leads and the close record
  // buffers, which relate the hit streams to the track side and cannot be found again from 8-bit tags after
  // a reset of one domain.

  roi_reset_sync u_reset_start (
    .clk(clk_core),
    .rst_n(rst_core_n | rst_sys_n),
    .scan_mode(scan_mode),
    .rst_sync_n(start_rst_n)
  );

  logic sys_start_rst_n;

  roi_reset_sync u_reset_start_sys (
    .clk(clk_sys),
    .rst_n(rst_core_n | rst_sys_n),
    .scan_mode(scan_mode),
    .rst_sync_n(sys_start_rst_n)
  );

  // slot ring reset handshake
  // After its own reset each side keeps its ready flop low until a low has come back from the other
  // side, which has then cleared its half of the ring. The pointer synchronizers alone miss a reset
  // that starts and ends while clk_core is paused. The writers also drop their ready once when a layer
  // has 16 trailers without a close record, so that a clk_core stop across a full close-record buffer
  // empties the rings as a clk_sys reset does, and the slot control holds the rings full to the writers
  // until it has taken the count. After a core reset the core's ready waits one more cycle, by which the
  // count flag has come through too. The writers leave their clear one cycle after the core's ready
  // comes through, by which time the pointers chosen before it have settled at them.
  logic       sys_ring_ready;
  logic       core_ring_ready;
  logic       sys_ready_synced;
  logic       core_ready_synced;
  logic       core_acknowledged;
  logic       sys_open;
  logic       sys_ring_clear;
  logic       core_ring_clear;
  logic       core_started;
  logic [1:0] count_start;
  logic [1:0] count_hold;
  logic       count_held;
  logic       count_pending;

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_ring_ready <= 1'b0;
    end else if (|count_start) begin
      sys_ring_ready <= 1'b0;
    end else if (!core_ready_synced) begin
      sys_ring_ready <= 1'b1;
    end
  end

  roi_sync u_sys_state (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(sys_ring_ready),
    .data_out(sys_ready_synced)
  );

  // one flop ahead of the synchronizer, so that it sees no gate
  always_ff @(posedge clk_sys or negedge sys_start_rst_n) begin
    if (!sys_start_rst_n) begin
      count_held <= 1'b0;
    end else begin
      count_held <= |count_hold;
    end
  end

  roi_sync u_count_hold (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(count_held),
    .data_out(count_pending)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_started <= 1'b0;
      core_ring_ready <= 1'b0;
    end else begin
      core_started <= core_started | sys_ready_synced;
      core_ring_ready <= (core_ring_ready | ~core_acknowledged) & sys_ready_synced & core_started;
    end
  end

  // reset high, so that only a low sampled after a reset counts as an acknowledge
  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_state (
    .clk(clk_sys),
    .rst_n(sys_rst_n),
    .data_in(core_ring_ready),
    .data_out(core_ready_synced)
  );

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_open <= 1'b0;
    end else begin
      sys_open <= sys_ring_ready & core_ready_synced;
    end
  end

  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_ack (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(sys_open),
    .data_out(core_acknowledged)
  );

  assign sys_ring_clear = ~sys_open;
  assign core_ring_clear = ~(core_ring_ready & core_acknowledged & sys_ready_synced);

  // core port registers
  logic        win_valid_q;
  logic        win_first_q;
  logic [63:1] win_data_q;
  logic [3:0]  tolerance_row;
  logic [3:0]  tolerance_col;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_valid_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    win_first_q <= win_first;
    win_data_q <= win_data[63:1];
    tolerance_row <= par_tol_row;
    tolerance_col <= par_tol_col;
  end

  // hit writers
  logic [1:0]                            write_enable_0;
  logic [1:0]                            write_enable_1;
  logic [1:0][8:0]                       write_address;
  logic [1:0][31:0]                      write_data;
  logic [1:0][SLOTS-1:0][BINS-1:0][3:0]  counts;
  logic [1:0]                            close_valid;
  logic [1:0][8:0]                       close_data;
  logic [1:0]                            close_full;
  logic [1:0]                            record_valid;
  logic                                  record_ready;
  logic [1:0][9:0]                       record_data;
  logic [1:0][3:0]                       release_gray;

  roi_hit_writer u_writer_a (
    .clk_sys(clk_sys),
    .rst_sys_n(sys_rst_n),
    .ring_clear(sys_ring_clear),
    .scan_en(scan_en),
    .hit_valid(hit_a_valid),
    .hit_data(hit_a_data),
    .release_gray(release_gray[0]),
    .write_enable_0(write_enable_0[0]),
    .write_enable_1(write_enable_1[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .counts(counts[0]),
    .close_valid(close_valid[0]),
    .close_data(close_data[0]),
    .close_full(close_full[0]),
    .drop(par_drop_a)
  );

  roi_hit_writer u_writer_b (
    .clk_sys(clk_sys),
    .rst_sys_n(sys_rst_n),
    .ring_clear(sys_ring_clear),
    .scan_en(scan_en),
    .hit_valid(hit_b_valid),
    .hit_data(hit_b_data),
    .release_gray(release_gray[1]),
    .write_enable_0(write_enable_0[1]),
    .write_enable_1(write_enable_1[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .counts(counts[1]),
    .close_valid(close_valid[1]),
    .close_data(close_data[1]),
    .close_full(close_full[1]),
    .drop(par_drop_b)
  );

  // close records, tag and outcome of each event
  // The buffers are cleared only by a start. A trailer that finds its buffer full has no record written
  // and is counted in lost. The count goes to the core through the buffer as a group of flagged entries,
  // one byte of it each from the lowest up to its highest nonzero byte, the last entry marked, each
  // written as the buffer has room. Each entry takes its byte out of the count, so trailers that pass
  // during the group stay counted, and a carry lands in a byte still to be sent or in the next group.
  // Records wait until the group is written, and records are written during the writers' clear as well,
  // without a slot, so every trailer reaches the slot control. When the writers leave their clear, a
  // marker (a group of one entry, zero and last) goes ahead of every later record, and the slot control
  // stores no slot from records before it, which belong to the ring that the clear emptied.
  logic [1:0]                 fifo_full;
  logic [1:0]                 fifo_empty;
  logic [1:0]                 close_write;
  logic [1:0][9:0]            fifo_data;
  logic [1:0][LEAD_WIDTH-1:0] lost;
  logic [1:0]                 count_sending;
  logic [1:0][1:0]            count_byte;
  logic [1:0]                 marker_due;

  assign record_ready = 1'b1;

  for (genvar layer = 0; layer < 2; layer++) begin : g_close
    logic                  lost_none;
    logic                  lost_many;
    logic                  record_open;
    logic                  record_write;
    logic                  count_write;
    logic                  marker_write;
    logic [1:0]            byte_index;
    logic [7:0]            byte_value;
    logic                  byte_last;
    logic [LEAD_WIDTH-1:0] byte_mask;
    logic [LEAD_WIDTH-1:0] above_mask;

    assign lost_none = lost[layer] == '0;
    assign lost_many = |lost[layer][LEAD_WIDTH-1:4];
    assign record_open = lost_none & ~count_sending[layer] & ~(marker_due[layer] & ~sys_ring_clear);
    assign record_write = close_valid[layer] & record_open & ~fifo_full[layer];
    assign count_write = (~lost_none | count_sending[layer]) & ~fifo_full[layer];
    assign marker_write = ~record_open & ~count_write & ~fifo_full[layer];
    assign close_write[layer] = record_write | count_write | marker_write;
    assign close_full[layer] = ~record_open | fifo_full[layer];
    assign count_start[layer] = lost_many & ~count_hold[layer];

    assign byte_index = count_sending[layer] ? count_byte[layer] : 2'd0;
    assign byte_value = 8'(lost[layer] >> {byte_index, 3'd0});
    assign byte_mask = LEAD_WIDTH'(8'hff) << {byte_index, 3'd0};
    assign above_mask = LEAD_WIDTH'({LEAD_WIDTH{1'b1}}) << {3'(byte_index) + 3'd1, 3'd0};
    assign byte_last = (lost[layer] & above_mask) == '0;
    assign fifo_data[layer] = count_write  ? {1'b1, byte_value, byte_last}
                            : marker_write ? {1'b1, 8'd0, 1'b1}
                            : {1'b0, close_data[layer]};

    roi_async_fifo #(
      .WIDTH(10),
      .DEPTH(CLOSE_DEPTH)
    ) u_close (
      .write_clk(clk_sys),
      .write_rst_n(sys_start_rst_n),
      .write_clear(1'b0),
      .write_valid(close_write[layer]),
      .write_data(fifo_data[layer]),
      .full(fifo_full[layer]),
      .empty(fifo_empty[layer]),
      .read_clk(clk_core),
      .read_rst_n(start_rst_n),
      .read_clear(1'b0),
      .read_ready(record_ready),
      .read_valid(record_valid[layer]),
      .read_data(record_data[layer])
    );

    // A count of 16 or more is held until the slot control has read it, with the buffer then empty as
    // the writer sees it.
    always_ff @(posedge clk_sys or negedge sys_start_rst_n) begin
      if (!sys_start_rst_n) begin
        lost[layer] <= '0;
        count_sending[layer] <= 1'b0;
        count_byte[layer] <= 2'd0;
        count_hold[layer] <= 1'b0;
        marker_due[layer] <= 1'b1;
      end else begin
        if (sys_ring_clear) begin
          marker_due[layer] <= 1'b1;
        end else if (marker_write) begin
          marker_due[layer] <= 1'b0;
        end
        if (count_write) begin
          lost[layer] <= (lost[layer] & ~byte_mask) + LEAD_WIDTH'(close_valid[layer]);
        end else if (close_valid[layer] && !record_write) begin
          lost[layer] <= lost[layer] + 1'b1;
        end
        if (count_write) begin
          count_sending[layer] <= ~byte_last;
          count_byte[layer] <= byte_index + 2'd1;
        end
        if (lost_many) begin
          count_hold[layer] <= 1'b1;
        end else if (record_open && fifo_empty[layer]) begin
          count_hold[layer] <= 1'b0;
        end
      end
    end
  end

  // banks
  logic [3:0]       read_enable;
  logic [3:0][8:0]  read_address;
  logic [3:0][31:0] read_data;

  roi_bank_ram u_bank_a0 (
    .write_clk(clk_sys),
    .write_enable(write_enable_0[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_clk(clk_core),
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .read_data(read_data[0])
  );

  roi_bank_ram u_bank_a1 (
    .write_clk(clk_sys),
    .write_enable(write_enable_1[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_clk(clk_core),
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .read_data(read_data[1])
  );

  roi_bank_ram u_bank_b0 (
    .write_clk(clk_sys),
    .write_enable(write_enable_0[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_clk(clk_core),
    .read_enable(read_enable[2]),
    .read_address(read_address[2]),
    .read_data(read_data[2])
  );

  roi_bank_ram u_bank_b1 (
    .write_clk(clk_sys),
    .write_enable(write_enable_1[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_clk(clk_core),
    .read_enable(read_enable[3]),
    .read_address(read_address[3]),
    .read_data(read_data[3])
  );

  // slot rings, core side
  logic                                take_valid;
  logic                                take_marker;
  logic [7:0]                          take_tag;
  logic [READERS-1:0]                  dispatch;
  logic [READERS-1:0]                  reader_busy;
  logic [READERS-1:0][7:0]             reader_tag;
  logic [READERS-1:0][1:0][SLOTS-1:0]  match;
  logic [READERS-1:0][1:0]             dropped;

  roi_slot_ctl u_slot_ctl (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .rst_start_n(start_rst_n),
    .ring_clear(core_ring_clear),
    .record_valid(record_valid),
    .record_data(record_data),
    .choose(~(sys_ready_synced & core_started)),
    .count_pending(count_pending),
    .take_valid(take_valid),
    .take_marker(take_marker),
    .take_tag(take_tag),
    .dispatch(dispatch),
    .reader_busy(reader_busy),
    .reader_tag(reader_tag),
    .match(match),
    .dropped(dropped),
    .release_gray(release_gray)
  );

  // window queue
  logic                queue_empty;
  logic [READERS-1:0]  beat_load;
  logic [63:1]         beat;
  logic                marker_ready;

  roi_win_in u_win_in (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(win_valid_q),
    .in_first(win_first_q),
    .in_data(win_data_q),
    .win_ready(win_ready),
    .queue_empty(queue_empty),
    .reader_idle(~reader_busy),
    .dispatch(dispatch),
    .beat_load(beat_load),
    .beat(beat),
    .marker_ready(marker_ready),
    .take_valid(take_valid),
    .take_marker(take_marker),
    .take_tag(take_tag)
  );

  // readers and their matchers
  logic [READERS-1:0]       request_valid;
  logic [READERS-1:0]       request_layer;
  logic [READERS-1:0]       request_bank;
  logic [READERS-1:0][8:0]  request_address;
  logic [3:0][READERS-1:0]  bank_grant;
  logic [READERS-1:0]       head_valid;
  entry_t [READERS-1:0]     head;
  logic [READERS-1:0]       head_pop;

  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic                   candidate_valid;
    logic [9:0]             candidate_row;
    logic [9:0]             candidate_col;
    logic                   hit_valid;
    logic [9:0]             hit_row;
    logic [9:0]             hit_col;
    logic [10:0]            slope_row;
    logic [11:0]            slope_col;
    logic [7:0]             track;
    logic                   split;
    logic                   bin_full;
    logic [COUNT_WIDTH-1:0] queue_count;
    logic                   end_valid;
    logic                   drop_a;
    logic                   drop_b;
    logic                   end_ready;

    roi_reader u_reader (
      .clk_core(clk_core),
      .rst_core_n(core_rst_n),
      .scan_en(scan_en),
      .sys_reset(core_ring_clear),
      .dispatch(dispatch[r]),
      .beat_load(beat_load[r]),
      .beat(beat),
      .busy(reader_busy[r]),
      .tag(reader_tag[r]),
      .match(match[r]),
      .dropped(dropped[r]),
      .counts_a(counts[0]),
      .counts_b(counts[1]),
      .request_valid(request_valid[r]),
      .request_layer(request_layer[r]),
      .request_bank(request_bank[r]),
      .request_address(request_address[r]),
      .grant(bank_grant[0][r] | bank_grant[1][r] | bank_grant[2][r] | bank_grant[3][r]),
      .data_a0(read_data[0]),
      .data_a1(read_data[1]),
      .data_b0(read_data[2]),
      .data_b1(read_data[3]),
      .candidate_valid(candidate_valid),
      .candidate_row(candidate_row),
      .candidate_col(candidate_col),
      .hit_valid(hit_valid),
      .hit_row(hit_row),
      .hit_col(hit_col),
      .slope_row(slope_row),
      .slope_col(slope_col),
      .track(track),
      .split(split),
      .bin_full(bin_full),
      .queue_count(queue_count),
      .end_valid(end_valid),
      .drop_a(drop_a),
      .drop_b(drop_b),
      .end_ready(end_ready)
    );

    roi_matcher u_matcher (
      .clk_core(clk_core),
      .rst_core_n(core_rst_n),
      .scan_en(scan_en),
      .track_start(dispatch[r]),
      .slope_row(slope_row),
      .slope_col(slope_col),
      .tolerance_row(tolerance_row),
      .tolerance_col(tolerance_col),
      .tag(reader_tag[r]),
      .track(track),
      .split(split),
      .bin_full(bin_full),
      .candidate_valid(candidate_valid),
      .candidate_row(candidate_row),
      .candidate_col(candidate_col),
      .hit_valid(hit_valid),
      .hit_row(hit_row),
      .hit_col(hit_col),
      .queue_count(queue_count),
      .end_valid(end_valid),
      .drop_a(drop_a),
      .drop_b(drop_b),
      .end_ready(end_ready),
      .head_valid(head_valid[r]),
      .head(head[r]),
      .head_pop(head_pop[r])
    );
  end

  // one arbiter a bank
  roi_bank_arb #(
    .LAYER(1'b0),
    .BANK(1'b0)
  ) u_arb_a0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_bank(request_bank),
    .request_address(request_address),
    .grant(bank_grant[0]),
    .read_enable(read_enable[0]),
    .read_address(read_address[0])
  );

  roi_bank_arb #(
    .LAYER(1'b0),
    .BANK(1'b1)
  ) u_arb_a1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_bank(request_bank),
    .request_address(request_address),
    .grant(bank_grant[1]),
    .read_enable(read_enable[1]),
    .read_address(read_address[1])
  );

  roi_bank_arb #(
    .LAYER(1'b1),
    .BANK(1'b0)
  ) u_arb_b0 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_bank(request_bank),
    .request_address(request_address),
    .grant(bank_grant[2]),
    .read_enable(read_enable[2]),
    .read_address(read_address[2])
  );

  roi_bank_arb #(
    .LAYER(1'b1),
    .BANK(1'b1)
  ) u_arb_b1 (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .request_valid(request_valid),
    .request_layer(request_layer),
    .request_bank(request_bank),
    .request_address(request_address),
    .grant(bank_grant[3]),
    .read_enable(read_enable[3]),
    .read_address(read_address[3])
  );

  // doublet link
  roi_doublet_out u_doublet_out (
    .clk_core(clk_core),
    .rst_core_n(core_rst_n),
    .head_valid(head_valid),
    .head(head),
    .head_pop(head_pop),
    .reader_busy(reader_busy),
    .reader_tag(reader_tag),
    .take_valid(take_valid),
    .take_marker(take_marker),
    .take_tag(take_tag),
    .marker_ready(marker_ready),
    .dbl_ready(dbl_ready),
    .dbl_valid(dbl_valid),
    .dbl_first(dbl_first),
    .dbl_data(dbl_data)
  );

  // scan insertion connects the chains
  assign scan_out = 2'b00;

  // first bank request of a track
  logic [READERS-1:0] check_lookup;
  logic [READERS-1:0] check_request;
  logic [3:0]         check_bin;
  logic [READERS-1:0][8:0] check_address;
  logic [READERS-1:0] check_bank;

  function automatic logic [3:0] first_count(logic [SLOTS-1:0][BINS-1:0][3:0] layer_counts, logic [SLOTS-1:0] slot, logic [3:0] bin);
    logic [3:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value |= slot[s] ? layer_counts[s][bin] : 4'd0;
    end
    return value;
  endfunction

  function automatic logic [2:0] slot_index(logic [SLOTS-1:0] slot);
    logic [2:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value |= slot[s] ? 3'(s) : 3'd0;
    end
    return value;
  endfunction

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_lookup <= '0;
      check_request <= '0;
    end else begin
      check_lookup <= dispatch & {READERS{queue_empty & ~win_data_q[45]}};
      for (int r = 0; r < READERS; r++) begin
        check_request[r] <= check_lookup[r] & |match[r][0] & |match[r][1]
                          & (first_count(counts[0], match[r][0], check_bin) != 4'd0);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    check_bin <= win_data_q[44:41];
    for (int r = 0; r < READERS; r++) begin
      check_address[r] <= {slot_index(match[r][0]), check_bin[3:1], 3'd0};
      check_bank[r] <= check_bin[0];
    end
  end

  // a track with empty_b clear that an idle reader takes straight from the input register, with both slots stored
  // and a non-empty first layer-A bin, reaches its bank two cycles later when no other reader requests a bank then
  // held off in reset, since a synchronized reset that powers up low never falls in simulation
  always_ff @(posedge clk_core) begin
    for (int r = 0; r < READERS; r++) begin
      if (core_rst_n && check_request[r] && (request_valid & ~(READERS'(1) << r)) == '0) begin
        assert (bank_grant[{1'b0, check_bank[r]}][r] && read_enable[{1'b0, check_bank[r]}]
                && read_address[{1'b0, check_bank[r]}] == check_address[r])
          else $error("first bank request of reader %0d not two cycles after its window", r);
      end
    end
  end

endmodule
