module roi_reader
  import roi_pkg::*;
(
  input  logic                             clk_core,
  input  logic                             rst_core_n,
  input  logic                             scan_en,
  input  logic                             sys_reset,

  input  logic                             dispatch,
  input  logic                             beat_load,
  input  logic [63:1]                      beat,
  output logic                             busy,
  output logic [7:0]                       tag,

  input  logic [1:0][SLOTS-1:0]            match,
  input  logic [1:0]                       dropped,
  input  logic [SLOTS-1:0][BINS-1:0][3:0]  counts_a,
  input  logic [SLOTS-1:0][BINS-1:0][3:0]  counts_b,

  output logic                             request_valid,
  output logic                             request_layer,
  output logic                             request_bank,
  output logic [8:0]                       request_address,
  input  logic                             grant,

  input  logic [31:0]                      data_a0,
  input  logic [31:0]                      data_a1,
  input  logic [31:0]                      data_b0,
  input  logic [31:0]                      data_b1,

  output logic                             candidate_valid,
  output logic [9:0]                       candidate_row,
  output logic [9:0]                       candidate_col,
  output logic                             hit_valid,
  output logic [9:0]                       hit_row,
  output logic [9:0]                       hit_col,
  output logic [10:0]                      slope_row,
  output logic [11:0]                      slope_col,
  output logic [7:0]                       track,
  output logic                             split,
  output logic                             bin_full,
  input  logic [$clog2(MATCH_QUEUE_DEPTH):0] queue_count,

  output logic                             end_valid,
  output logic                             drop_a,
  output logic                             drop_b,
  input  logic                             end_ready
);

  typedef enum logic [1:0] {
    IDLE,
    LOOKUP,
    READ,
    DRAIN
  } state_t;

  localparam logic LAYER_A = 1'b0;
  localparam logic LAYER_B = 1'b1;

  state_t state;

  // window of the track
  logic       empty_b;
  logic [9:0] a_row_lo;
  logic [9:0] a_row_hi;
  logic [9:0] a_col_lo;
  logic [9:0] a_col_hi;
  logic [9:0] b_row_lo;
  logic [9:0] b_row_hi;
  logic [9:0] b_col_lo;
  logic [9:0] b_col_hi;

  // request register and read position
  logic       layer;
  logic [3:0] bin;
  logic [2:0] index;
  logic [2:0] slot;
  logic [2:0] last_index;
  logic       nonempty;
  logic [SLOTS-1:0] slot_a_select;
  logic [SLOTS-1:0] slot_b_select;

  // words read
  logic       read_valid;
  logic       read_layer;
  logic       read_bank;
  logic [19:0] word_a;
  logic [19:0] word_b;
  logic       word_a_valid;
  logic       word_b_valid;
  logic       in_flight;

  // count lookup
  logic [BINS-1:0] bin_onehot;
  logic [BINS-1:0] bin_next;
  logic [BINS-1:0] a_row_lo_onehot;
  logic [BINS-1:0] b_row_lo_onehot;
  logic [BINS-1:0] a_bin_select;
  logic [SLOTS-1:0] a_slot_select;
  logic [3:0] count_a;
  logic [BINS-1:0][3:0] b_slot_counts;
  logic [BINS-1:0] b_bin_select;
  logic [3:0] count_b;
  logic       full_b;

  logic       found;
  logic       known;
  logic       at_bin_end;
  logic       advance;
  logic       last_bin;
  logic       room;
  logic       load_bin;
  logic       load_layer;
  logic [3:0] load_count;
  logic       next_layer;
  logic       next_nonempty;
  logic       end_taken;

  function automatic logic [2:0] encode(logic [SLOTS-1:0] onehot);
    logic [2:0] value;
    value = '0;
    for (int s = 0; s < SLOTS; s++) begin
      value |= onehot[s] ? 3'(s) : 3'd0;
    end
    return value;
  endfunction

  // beat 0
  logic beat0_clock;

  roi_clock_gate u_gate_beat0 (
    .clk(clk_core),
    .enable(dispatch),
    .test_enable(scan_en),
    .gated_clk(beat0_clock)
  );

  always_ff @(posedge beat0_clock) begin
    tag <= beat[62:55];
    track <= beat[54:47];
    split <= beat[46];
    empty_b <= beat[45];
    a_row_lo <= beat[44:35];
    a_row_hi <= beat[34:25];
    a_col_lo <= beat[24:15];
    a_col_hi <= beat[14:5];
  end

  // beat 1
  logic beat1_clock;

  roi_clock_gate u_gate_beat1 (
    .clk(clk_core),
    .enable(beat_load),
    .test_enable(scan_en),
    .gated_clk(beat1_clock)
  );

  always_ff @(posedge beat1_clock) begin
    b_row_lo <= beat[63:54];
    b_row_hi <= beat[53:44];
    b_col_lo <= beat[43:34];
    b_col_hi <= beat[33:24];
    slope_row <= beat[23:13];
    slope_col <= beat[12:1];
  end

  // bins are selected one-hot, so each count lookup is a plain and-or
  assign bin_next = {bin_onehot[BINS-2:0], bin_onehot[BINS-1]};
  assign a_row_lo_onehot = BINS'(1) << a_row_lo[9:6];
  assign b_row_lo_onehot = BINS'(1) << b_row_lo[9:6];

  // layer-A counts, bin first to shorten the lookup after the slot match
  assign a_bin_select = (state == LOOKUP) ? a_row_lo_onehot : bin_next;
  assign a_slot_select = (state == LOOKUP) ? match[0] : slot_a_select;

  always_comb begin
    count_a = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < BINS; b++) begin
        count_a |= counts_a[s][b] & {4{a_slot_select[s] & a_bin_select[b]}};
      end
    end
  end

  // layer-B counts, slot first so that the whole window can be checked for full bins
  always_comb begin
    b_slot_counts = '0;
    for (int s = 0; s < SLOTS; s++) begin
      b_slot_counts |= counts_b[s] & {BINS * 4{slot_b_select[s]}};
    end
  end

  assign b_bin_select = (layer == LAYER_A) ? b_row_lo_onehot : bin_next;

  always_comb begin
    count_b = '0;
    for (int b = 0; b < BINS; b++) begin
      count_b |= b_slot_counts[b] & {4{b_bin_select[b]}};
    end
  end

  always_comb begin
    full_b = 1'b0;
    for (int b = 0; b < BINS; b++) begin
      full_b |= b_slot_counts[b][3] & b_slot_counts[b][0] & (4'(b) >= b_row_lo[9:6]) & (4'(b) <= b_row_hi[9:6]);
    end
  end

  // stepping through the bins
  assign found = |match[0] & |match[1];
  assign known = (|match[0] | dropped[0]) & (|match[1] | dropped[1]);
  assign at_bin_end = ~nonempty | (index == last_index);
  assign advance = request_valid ? grant : ~nonempty;
  assign last_bin = bin == ((layer == LAYER_A) ? a_row_hi[9:6] : b_row_hi[9:6]);
  assign room = (queue_count + word_b_valid) <= ($clog2(MATCH_QUEUE_DEPTH) + 1)'(MATCH_QUEUE_DEPTH - MATCH_ROOM);
  assign in_flight = read_valid | word_a_valid | word_b_valid;
  assign end_valid = (state == DRAIN) & ~in_flight;
  assign end_taken = end_valid & end_ready;

  // a new bin is loaded on the first lookup, at a bin end and at the change of layer
  always_comb begin
    load_bin = 1'b0;
    load_layer = layer;
    case (state)
      LOOKUP: begin
        load_bin = ~empty_b & found;
        load_layer = LAYER_A;
      end
      READ: begin
        load_bin = ~sys_reset & advance & at_bin_end & ~(last_bin & (layer == LAYER_B));
        load_layer = layer | last_bin;
      end
      default: begin
      end
    endcase
  end

  assign load_count = (load_layer == LAYER_A) ? count_a : count_b;
  assign next_layer = load_bin ? load_layer : layer;
  assign next_nonempty = load_bin ? (load_count != 4'd0) : nonempty;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (dispatch) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          if (empty_b || (known && |dropped)) begin
            state <= DRAIN;
          end else if (found) begin
            state <= READ;
          end
        end
        READ: begin
          if (sys_reset || (advance && at_bin_end && last_bin && layer == LAYER_B)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (end_taken) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= (load_bin | ((state == READ) & ~sys_reset & ~(advance & at_bin_end)))
                     & next_nonempty
                     & ((next_layer == LAYER_A) | room);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_bin) begin
      layer <= load_layer;
      bin <= (state == LOOKUP) ? a_row_lo[9:6] : ((layer == LAYER_A && last_bin) ? b_row_lo[9:6] : bin + 4'd1);
      bin_onehot <= (state == LOOKUP) ? a_row_lo_onehot : ((layer == LAYER_A && last_bin) ? b_row_lo_onehot : bin_next);
      index <= 3'd0;
      slot <= (load_layer == LAYER_A) ? encode(a_slot_select) : encode(slot_b_select);
      last_index <= load_count[3] ? 3'd7 : load_count[2:0] - 3'd1;
      nonempty <= load_count != 4'd0;
    end else if (advance && state == READ) begin
      index <= index + 3'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == LOOKUP) begin
      slot_a_select <= match[0];
      slot_b_select <= match[1];
    end
  end

  assign request_layer = layer;
  assign request_bank = bin[0];
  assign request_address = {slot, bin[3:1], index};

  // flags of the track
  always_ff @(posedge clk_core) begin
    if (state == LOOKUP) begin
      drop_a <= dropped[0] & ~empty_b;
      drop_b <= dropped[1] & ~empty_b;
    end else if (state == READ && sys_reset) begin
      drop_a <= 1'b1;
      drop_b <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (dispatch) begin
      bin_full <= 1'b0;
    end else if (load_bin) begin
      bin_full <= bin_full | ((load_layer == LAYER_A) ? (count_a[3] & count_a[0]) : full_b);
    end
  end

  // read pipeline, the word registers take the bank outputs every cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_valid <= 1'b0;
      word_a_valid <= 1'b0;
      word_b_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      word_a_valid <= read_valid & (read_layer == LAYER_A);
      word_b_valid <= read_valid & (read_layer == LAYER_B);
    end
  end

  always_ff @(posedge clk_core) begin
    read_layer <= layer;
    read_bank <= bin[0];
    word_a <= read_bank ? data_a1[22:3] : data_a0[22:3];
    word_b <= read_bank ? data_b1[22:3] : data_b0[22:3];
  end

  // window checks
  assign candidate_row = word_a[19:10];
  assign candidate_col = word_a[9:0];
  assign candidate_valid = word_a_valid
                         & (candidate_row >= a_row_lo) & (candidate_row <= a_row_hi)
                         & (candidate_col >= a_col_lo) & (candidate_col <= a_col_hi);

  assign hit_row = word_b[19:10];
  assign hit_col = word_b[9:0];
  assign hit_valid = word_b_valid
                   & (hit_row >= b_row_lo) & (hit_row <= b_row_hi)
                   & (hit_col >= b_col_lo) & (hit_col <= b_col_hi);

  assign busy = state != IDLE;

endmodule
