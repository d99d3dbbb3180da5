module roi_doublet_out
  import roi_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_core_n,

  input  logic [READERS-1:0]          head_valid,
  input  entry_t [READERS-1:0]        head,
  output logic [READERS-1:0]          head_pop,
  input  logic [READERS-1:0]          reader_busy,
  input  logic [READERS-1:0][7:0]     reader_tag,

  input  logic                        take_valid,
  input  logic                        take_marker,
  input  logic [7:0]                  take_tag,
  output logic                        marker_ready,

  input  logic                        dbl_ready,
  output logic                        dbl_valid,
  output logic                        dbl_first,
  output logic [31:0]                 dbl_data
);

  localparam int POINTER = (READERS > 1) ? $clog2(READERS) : 1;

  logic                ready;
  logic [7:0]          event_tag;
  logic                event_valid;
  logic                marker_held;
  logic [15:0]         count;
  logic                drop_a;
  logic                drop_b;
  logic                cand_full;
  logic                bin_full;

  logic                second;
  logic                second_marker;
  logic [READERS-1:0]  granted;
  logic [POINTER-1:0]  last;

  logic [READERS-1:0]  head_now;
  logic [READERS-1:0]  head_old;
  logic [READERS-1:0]  end_now;
  logic [READERS-1:0]  doublet_now;
  logic [READERS-1:0]  held;
  logic [READERS-1:0]  grant;
  logic                start_doublet;
  logic                start_marker;
  logic [7:0]          next_tag;
  logic                jump;
  logic [31:0]         granted_high;
  logic [31:0]         granted_low;
  logic                end_drop_a;
  logic                end_drop_b;
  logic                end_cand_full;
  logic                end_bin_full;

  // port register
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready <= 1'b0;
    end else begin
      ready <= dbl_ready;
    end
  end

  // reader heads against the event being sent
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    assign head_now[r] = head_valid[r] & (head[r].tag == event_tag);
    assign head_old[r] = head_valid[r] & ~at_or_after(head[r].tag, event_tag);
    assign end_now[r] = head_now[r] & head[r].track_end;
    assign doublet_now[r] = head_now[r] & ~head[r].track_end;
    assign held[r] = reader_busy[r] & (reader_tag[r] == event_tag);
  end

  always_comb begin
    grant = '0;
    for (int step = 1; step <= READERS; step++) begin
      for (int r = 0; r < READERS; r++) begin
        if ((r == (int'(last) + step) % READERS) && doublet_now[r] && grant == '0) begin
          grant[r] = 1'b1;
        end
      end
    end
  end

  assign start_doublet = ready & ~second & |doublet_now;
  assign start_marker = ready & ~second & marker_held & ~|head_now & ~|held;

  // ends of tracks and words of lost events leave without a beat
  assign head_pop = end_now | head_old | (granted & {READERS{second & ~second_marker}});

  // event being sent, moved on by its marker or by a later event whose marker was lost
  assign next_tag = event_tag + {7'd0, start_marker};
  assign jump = take_valid
              & (~event_valid | ((~marker_held | start_marker) & (take_tag != next_tag) & at_or_after(take_tag, next_tag)));
  assign marker_ready = ~marker_held;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_valid <= 1'b0;
      marker_held <= 1'b0;
    end else begin
      if (take_valid) begin
        event_valid <= 1'b1;
      end
      if (jump) begin
        marker_held <= take_marker;
      end else if (take_valid && take_marker) begin
        marker_held <= 1'b1;
      end else if (start_marker) begin
        marker_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (jump) begin
      event_tag <= take_tag;
    end else begin
      event_tag <= next_tag;
    end
  end

  // count and flags of the event
  always_comb begin
    end_drop_a = 1'b0;
    end_drop_b = 1'b0;
    end_cand_full = 1'b0;
    end_bin_full = 1'b0;
    for (int r = 0; r < READERS; r++) begin
      end_drop_a |= end_now[r] & head[r].row_a[1];
      end_drop_b |= end_now[r] & head[r].row_a[0];
      end_cand_full |= end_now[r] & head[r].cand_full;
      end_bin_full |= end_now[r] & head[r].bin_full;
    end
  end

  always_ff @(posedge clk_core) begin
    if (jump || start_marker) begin
      count <= '0;
      drop_a <= 1'b0;
      drop_b <= 1'b0;
      cand_full <= 1'b0;
      bin_full <= 1'b0;
    end else begin
      count <= count + {15'd0, start_doublet};
      drop_a <= drop_a | end_drop_a;
      drop_b <= drop_b | end_drop_b;
      cand_full <= cand_full | end_cand_full;
      bin_full <= bin_full | end_bin_full;
    end
  end

  // two beats a word
  always_comb begin
    granted_high = '0;
    granted_low = '0;
    for (int r = 0; r < READERS; r++) begin
      if (grant[r]) begin
        granted_high = {head[r].tag, 1'b0, head[r].track, 2'b00, head[r].row_a, head[r].col_a[9:7]};
      end
      if (granted[r]) begin
        granted_low = {head[r].col_a[6:0], head[r].row_b, head[r].col_b, 2'b00, head[r].split, head[r].bin_full, head[r].cand_full};
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second <= 1'b0;
      second_marker <= 1'b0;
      granted <= '0;
      last <= '0;
    end else begin
      second <= start_doublet | start_marker;
      second_marker <= start_marker;
      if (start_doublet) begin
        granted <= grant;
        for (int r = 0; r < READERS; r++) begin
          if (grant[r]) begin
            last <= POINTER'(r);
          end
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dbl_valid <= 1'b0;
      dbl_first <= 1'b0;
    end else begin
      dbl_valid <= start_doublet | start_marker | second;
      dbl_first <= start_doublet | start_marker;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_doublet) begin
      dbl_data <= granted_high;
    end else if (start_marker) begin
      dbl_data <= {event_tag, 1'b1, count, drop_a, drop_b, cand_full, bin_full, 3'b000};
    end else if (second) begin
      dbl_data <= second_marker ? 32'd0 : granted_low;
    end
  end

endmodule
