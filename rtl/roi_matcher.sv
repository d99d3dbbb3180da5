module roi_matcher
  import roi_pkg::*;
(
  input  logic                                 clk_core,
  input  logic                                 rst_core_n,
  input  logic                                 scan_en,

  input  logic                                 track_start,
  input  logic [10:0]                          slope_row,
  input  logic [11:0]                          slope_col,
  input  logic [3:0]                           tolerance_row,
  input  logic [3:0]                           tolerance_col,
  input  logic [7:0]                           tag,
  input  logic [7:0]                           track,
  input  logic                                 split,
  input  logic                                 bin_full,

  input  logic                                 candidate_valid,
  input  logic [9:0]                           candidate_row,
  input  logic [9:0]                           candidate_col,

  input  logic                                 hit_valid,
  input  logic [9:0]                           hit_row,
  input  logic [9:0]                           hit_col,
  output logic [$clog2(MATCH_QUEUE_DEPTH):0]   queue_count,

  input  logic                                 end_valid,
  input  logic                                 drop_a,
  input  logic                                 drop_b,
  output logic                                 end_ready,

  output logic                                 head_valid,
  output entry_t                               head,
  input  logic                                 head_pop
);

  localparam int QUEUE_POINTER = $clog2(MATCH_QUEUE_DEPTH);
  localparam int OUTPUT_POINTER = $clog2(OUTPUT_DEPTH);

  // candidates, with the predicted layer-B position
  logic [CANDIDATES-1:0][9:0]  stored_row;
  logic [CANDIDATES-1:0][9:0]  stored_col;
  logic [3:0]                  candidate_count;
  logic                        cand_full;
  logic [11:0]                 predicted_row;
  logic [12:0]                 predicted_col;
  logic [CANDIDATES-1:0]       match;
  logic signed [11:0]          row_limit;
  logic signed [12:0]          col_limit;

  // match queue
  logic [MATCH_QUEUE_DEPTH-1:0][9:0]            queue_row;
  logic [MATCH_QUEUE_DEPTH-1:0][9:0]            queue_col;
  logic [MATCH_QUEUE_DEPTH-1:0][CANDIDATES-1:0] queue_mask;
  logic [QUEUE_POINTER-1:0]   queue_write;
  logic [QUEUE_POINTER-1:0]   queue_read;
  logic                       queue_push;
  logic                       queue_pop;
  logic [CANDIDATES-1:0]      sent;
  logic [CANDIDATES-1:0]      remaining;
  logic [CANDIDATES-1:0]      lowest;
  logic [9:0]                 pair_row;
  logic [9:0]                 pair_col;
  logic                       emit;

  // output queue
  entry_t [OUTPUT_DEPTH-1:0]  store;
  entry_t                     entry;
  logic [OUTPUT_POINTER-1:0]  output_write;
  logic [OUTPUT_POINTER-1:0]  output_read;
  logic [OUTPUT_POINTER:0]    output_count;
  logic                       output_full;
  logic                       output_push;

  // candidates
  assign predicted_row = 12'(candidate_row) + 12'($signed(slope_row));
  assign predicted_col = 13'(candidate_col) + 13'($signed(slope_col));

  assign row_limit = 12'(tolerance_row);
  assign col_limit = 13'(tolerance_col);

  always_ff @(posedge clk_core) begin
    if (track_start) begin
      candidate_count <= 4'd0;
      cand_full <= 1'b0;
    end else if (candidate_valid) begin
      candidate_count <= candidate_count + {3'd0, ~candidate_count[3]};
      cand_full <= cand_full | candidate_count[3];
    end
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    logic candidate_clock;
    logic [9:0] row;
    logic [9:0] col;
    logic [11:0] stored_predicted_row;
    logic [12:0] stored_predicted_col;
    logic signed [11:0] offset_row;
    logic signed [12:0] offset_col;

    roi_clock_gate u_gate (
      .clk(clk_core),
      .enable(candidate_valid && candidate_count == 4'(c)),
      .test_enable(scan_en),
      .gated_clk(candidate_clock)
    );

    always_ff @(posedge candidate_clock) begin
      row <= candidate_row;
      col <= candidate_col;
      stored_predicted_row <= predicted_row;
      stored_predicted_col <= predicted_col;
    end

    assign stored_row[c] = row;
    assign stored_col[c] = col;

    // pair test along the slope
    assign offset_row = 12'(hit_row) - stored_predicted_row;
    assign offset_col = 13'(hit_col) - stored_predicted_col;
    assign match[c] = (candidate_count > 4'(c))
                    & (offset_row <= row_limit) & (offset_row >= -row_limit)
                    & (offset_col <= col_limit) & (offset_col >= -col_limit);
  end

  // match queue, a layer-B hit with the candidates it pairs with
  assign queue_push = hit_valid & |match;

  for (genvar e = 0; e < MATCH_QUEUE_DEPTH; e++) begin : g_queue
    logic queue_clock;
    logic [9:0] row;
    logic [9:0] col;
    logic [CANDIDATES-1:0] mask;

    roi_clock_gate u_gate (
      .clk(clk_core),
      .enable(queue_push && queue_write == QUEUE_POINTER'(e)),
      .test_enable(scan_en),
      .gated_clk(queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      row <= hit_row;
      col <= hit_col;
      mask <= match;
    end

    assign queue_row[e] = row;
    assign queue_col[e] = col;
    assign queue_mask[e] = mask;
  end

  // one doublet a cycle, lowest candidate first
  assign remaining = queue_mask[queue_read] & ~sent;
  assign lowest = remaining & (~remaining + 1'b1);
  assign emit = (queue_count != '0) & ~output_full;
  assign queue_pop = emit & (remaining == lowest);

  always_comb begin
    pair_row = '0;
    pair_col = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      pair_row |= lowest[c] ? stored_row[c] : 10'd0;
      pair_col |= lowest[c] ? stored_col[c] : 10'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sent <= '0;
    end else if (queue_pop) begin
      sent <= '0;
    end else if (emit) begin
      sent <= sent | lowest;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + QUEUE_POINTER'(queue_push);
      queue_read <= queue_read + QUEUE_POINTER'(queue_pop);
      queue_count <= queue_count + queue_push - queue_pop;
    end
  end

  // output queue, doublets and the end of each track
  assign end_ready = (queue_count == '0) & ~output_full;
  assign output_push = emit | (end_valid & end_ready);

  assign entry.track_end = ~emit;
  assign entry.tag = tag;
  assign entry.track = track;
  assign entry.row_a = emit ? pair_row : {8'd0, drop_a, drop_b};
  assign entry.col_a = pair_col;
  assign entry.row_b = queue_row[queue_read];
  assign entry.col_b = queue_col[queue_read];
  assign entry.split = split;
  assign entry.bin_full = bin_full;
  assign entry.cand_full = cand_full;

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_output
    logic output_clock;
    entry_t word;

    roi_clock_gate u_gate (
      .clk(clk_core),
      .enable(output_push && output_write == OUTPUT_POINTER'(e)),
      .test_enable(scan_en),
      .gated_clk(output_clock)
    );

    always_ff @(posedge output_clock) begin
      word <= entry;
    end

    assign store[e] = word;
  end

  assign output_full = output_count[OUTPUT_POINTER];
  assign head_valid = output_count != '0;
  assign head = store[output_read];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
    end else begin
      output_write <= output_write + OUTPUT_POINTER'(output_push);
      output_read <= output_read + OUTPUT_POINTER'(head_pop);
      output_count <= output_count + output_push - head_pop;
    end
  end

endmodule
