module roi_slot_ctl
  import roi_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              ring_clear,

  input  logic [1:0]                        record_valid,
  input  logic [1:0][8:0]                   record_data,

  input  logic                              take_valid,
  input  logic                              take_marker,
  input  logic [7:0]                        take_tag,

  input  logic [READERS-1:0]                reader_busy,
  input  logic [READERS-1:0][7:0]           reader_tag,

  output logic [READERS-1:0][1:0][SLOTS-1:0] match,
  output logic [READERS-1:0][1:0]           dropped,

  output logic [1:0][3:0]                   release_gray
);

  logic [1:0][SLOTS-1:0][7:0] slot_tag;
  logic [1:0][SLOTS-1:0]      occupied;
  logic [1:0][2:0]            fill;
  logic [1:0][7:0]            last_closed;
  logic [1:0]                 closed_valid;

  logic [7:0] end_tag;
  logic       end_valid;

  // end of event in the core
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      end_valid <= 1'b0;
    end else if (take_valid) begin
      end_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_valid) begin
      end_tag <= take_marker ? take_tag : take_tag - 8'd1;
    end
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    logic [3:0] release_bin;
    logic [3:0] release_next;
    logic [2:0] oldest;
    logic [7:0] oldest_tag;
    logic       oldest_held;
    logic       release_slot;
    logic       record_stored;

    assign record_stored = record_valid[layer] & record_data[layer][0];

    // close records
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        closed_valid[layer] <= 1'b0;
      end else if (ring_clear) begin
        closed_valid[layer] <= 1'b0;
      end else if (record_valid[layer]) begin
        closed_valid[layer] <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_valid[layer]) begin
        last_closed[layer] <= record_data[layer][8:1];
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_stored) begin
        slot_tag[layer][fill[layer]] <= record_data[layer][8:1];
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        fill[layer] <= 3'd0;
      end else if (ring_clear) begin
        fill[layer] <= 3'd0;
      end else if (record_stored) begin
        fill[layer] <= fill[layer] + 3'd1;
      end
    end

    // release of the oldest slot
    assign release_bin[3] = release_gray[layer][3];
    assign release_bin[2] = release_bin[3] ^ release_gray[layer][2];
    assign release_bin[1] = release_bin[2] ^ release_gray[layer][1];
    assign release_bin[0] = release_bin[1] ^ release_gray[layer][0];
    assign release_next = release_bin + 4'd1;

    assign oldest = release_bin[2:0];
    assign oldest_tag = slot_tag[layer][oldest];

    always_comb begin
      oldest_held = 1'b0;
      for (int r = 0; r < READERS; r++) begin
        oldest_held |= reader_busy[r] & (reader_tag[r] == oldest_tag);
      end
    end

    assign release_slot = occupied[layer][oldest]
                        & closed_valid[1-layer]
                        & at_or_after(last_closed[1-layer], oldest_tag)
                        & end_valid
                        & at_or_after(end_tag, oldest_tag)
                        & ~oldest_held;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        release_gray[layer] <= 4'd0;
      end else if (ring_clear) begin
        release_gray[layer] <= 4'd0;
      end else if (release_slot) begin
        release_gray[layer] <= release_next ^ (release_next >> 1);
      end
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        occupied[layer] <= '0;
      end else if (ring_clear) begin
        occupied[layer] <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (record_stored && fill[layer] == 3'(s)) begin
            occupied[layer][s] <= 1'b1;
          end else if (release_slot && oldest == 3'(s)) begin
            occupied[layer][s] <= 1'b0;
          end
        end
      end
    end

    // slot lookup for each reader
    for (genvar r = 0; r < READERS; r++) begin : g_reader
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign match[r][layer][s] = occupied[layer][s] & (slot_tag[layer][s] == reader_tag[r]);
      end

      assign dropped[r][layer] = ~|match[r][layer]
                               & closed_valid[layer]
                               & at_or_after(last_closed[layer], reader_tag[r]);
    end
  end

endmodule
