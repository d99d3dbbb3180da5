module roi_slot_ctl
  import roi_pkg::*;
(
  input  logic                              clk_core,
  input  logic                              rst_core_n,
  input  logic                              rst_start_n,
  input  logic                              ring_clear,

  input  logic [1:0]                        record_valid,
  input  logic [1:0][9:0]                   record_data,
  input  logic                              choose,
  input  logic                              count_pending,

  input  logic                              take_valid,
  input  logic                              take_marker,
  input  logic [7:0]                        take_tag,

  input  logic [READERS-1:0]                dispatch,
  input  logic [READERS-1:0]                reader_busy,
  input  logic [READERS-1:0][7:0]           reader_tag,

  output logic [READERS-1:0][1:0][SLOTS-1:0] match,
  output logic [READERS-1:0][1:0]           dropped,

  output logic [1:0][3:0]                   release_gray
);

  typedef logic [LEAD_WIDTH-1:0] lead_t;

  // tag distance from the track side, within -BEHIND_LIMIT to 255 - BEHIND_LIMIT events
  function automatic logic signed [8:0] from_front(logic [7:0] tag, logic [7:0] front_tag);
    logic [7:0] ahead;
    ahead = tag - front_tag;
    return (ahead >= 8'(256 - BEHIND_LIMIT)) ? 9'(ahead) - 9'd256 : 9'(ahead);
  endfunction

  logic [7:0]                 front;
  logic                       front_valid;
  logic                       front_marker;
  logic [7:0]                 last_closed [2];
  logic [1:0]                 closed_valid;
  logic [1:0]                 base_valid;
  logic [1:0][SLOTS-1:0][7:0] slot_tag;
  logic [1:0][SLOTS-1:0]      occupied;
  logic [1:0][2:0]            fill;
  logic [READERS-1:0][1:0]    closed;

  // the same values one cycle late, against which the leads are kept
  logic [7:0]                 front_seen;
  logic                       front_seen_valid;
  logic                       front_seen_marker;
  logic [7:0]                 step_taken;
  logic [READERS-1:0]         dispatch_seen;
  lead_t [1:0]                lead;
  logic [1:0]                 lead_valid;

  // how far each reader's event lies behind the track side, for readers whose tag is settled
  logic [READERS-1:0][7:0]    back;
  logic [READERS-1:0]         back_valid;

  // Whether a first take and a first record have been seen, and the leads, are cleared only by a start,
  // in which clk_sys and clk_core are reset together. A reset of either domain alone keeps them. Records
  // are taken during a clear as well, and flagged entries bring the writers' counts of the trailers whose
  // records could not be written, so the leads stay exact however long clk_core was stopped.

  // track side, the last event taken from the window queue
  always_ff @(posedge clk_core or negedge rst_start_n) begin
    if (!rst_start_n) begin
      front_valid <= 1'b0;
    end else if (take_valid) begin
      front_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_valid) begin
      front <= take_tag;
      front_marker <= take_marker;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_seen_valid <= 1'b0;
      dispatch_seen <= '0;
    end else begin
      front_seen_valid <= front_valid;
      dispatch_seen <= dispatch;
    end
  end

  always_ff @(posedge clk_core) begin
    front_seen <= front;
    front_seen_marker <= front_marker;
    step_taken <= (take_valid && front_valid) ? 8'(take_tag - front) : 8'd0;
  end

  for (genvar r = 0; r < READERS; r++) begin : g_back
    assign back[r] = 8'(front_seen - reader_tag[r]);
    assign back_valid[r] = reader_busy[r] & ~dispatch[r] & ~dispatch_seen[r];
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    localparam int OTHER = 1 - layer;

    logic [7:0]        record_tag;
    logic              record_count;
    logic              record_closed;
    logic              record_marker;
    logic              stale;
    logic [8:0]        step_closed;
    logic              step_count;
    logic [1:0]        count_byte;
    logic [1:0]        step_byte;
    lead_t             step;
    logic              record_stored;
    logic [3:0]        released;
    logic [3:0]        published;
    logic [3:0]        publish_next;
    logic [2:0]        oldest;
    logic [7:0]        oldest_tag;
    logic signed [8:0] relative;
    logic              lead_small;
    logic              other_small;
    logic              other_closed;
    logic              end_passed;
    logic              hold;
    logic              oldest_held;
    logic              release_ready;
    logic              release_slot;

    assign record_count = record_data[layer][9];
    assign record_tag = record_data[layer][8:1];
    assign record_closed = record_valid[layer] & ~record_count;
    assign record_marker = record_valid[layer] & record_count & (record_data[layer][8:0] == 9'h001) & (count_byte == 2'd0);
    assign record_stored = record_closed & record_data[layer][0] & ~stale;

    // records written before the writer left its clear are ahead of its marker
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        stale <= 1'b1;
      end else begin
        stale <= ring_clear | (stale & ~record_marker);
      end
    end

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

    always_ff @(posedge clk_core or negedge rst_start_n) begin
      if (!rst_start_n) begin
        base_valid[layer] <= 1'b0;
      end else if (record_closed) begin
        base_valid[layer] <= 1'b1;
      end
    end

    // the byte of the count that the next flagged entry carries, lowest first
    always_ff @(posedge clk_core or negedge rst_start_n) begin
      if (!rst_start_n) begin
        count_byte <= 2'd0;
      end else if (record_valid[layer] && record_count) begin
        count_byte <= record_data[layer][0] ? 2'd0 : count_byte + 2'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_closed) begin
        last_closed[layer] <= record_tag;
      end else if (record_valid[layer] && count_byte == 2'd0) begin
        last_closed[layer] <= last_closed[layer] + record_tag;
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_stored) begin
        slot_tag[layer][fill[layer]] <= record_tag;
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

    // How far the layer has closed past the track side, in full width and one cycle late, so that
    // its adder sees only registers. Each record moves it 1 to 256 events on, its own trailer and those
    // that the writer missed while its clk_sys logic was in reset, and each flagged entry by its byte of
    // the count of trailers without a record. It starts from the two tags, taken within 128 events of
    // each other, once both sides have one after a start.
    always_ff @(posedge clk_core) begin
      step_count <= record_valid[layer] & record_count;
      step_byte <= count_byte;
      if (record_valid[layer] && base_valid[layer]) begin
        step_closed <= record_count ? {1'b0, record_tag}
                                    : {record_tag == last_closed[layer], 8'(record_tag - last_closed[layer])};
      end else begin
        step_closed <= 9'd0;
      end
    end

    assign step = step_count ? LEAD_WIDTH'(step_closed[7:0]) << {step_byte, 3'd0} : LEAD_WIDTH'(step_closed);

    always_ff @(posedge clk_core or negedge rst_start_n) begin
      if (!rst_start_n) begin
        lead_valid[layer] <= 1'b0;
      end else begin
        lead_valid[layer] <= front_valid & base_valid[layer];
      end
    end

    always_ff @(posedge clk_core) begin
      if (!lead_valid[layer]) begin
        lead[layer] <= LEAD_WIDTH'(signed'(8'(last_closed[layer] - front)));
      end else begin
        lead[layer] <= lead[layer] + step - LEAD_WIDTH'(step_taken);
      end
    end

    assign lead_small = (lead[layer][LEAD_WIDTH-1:8] == '0) | (lead[layer][LEAD_WIDTH-1:8] == '1);

    // release of the oldest slot
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        released <= 4'd0;
      end else if (ring_clear) begin
        released <= 4'd0;
      end else if (release_slot) begin
        released <= released + 4'd1;
      end
    end

    assign oldest = released[2:0];
    assign oldest_tag = slot_tag[layer][oldest];
    assign relative = from_front(oldest_tag, front_seen);

    // the other layer has closed the oldest event
    assign other_small = (lead[OTHER][LEAD_WIDTH-1:8] == '0) | (lead[OTHER][LEAD_WIDTH-1:8] == '1);
    assign other_closed = other_small ? ($signed(lead[OTHER][8:0]) >= relative) : ~lead[OTHER][LEAD_WIDTH-1];

    assign end_passed = relative[8] | (front_seen_marker & (relative == '0));

    always_comb begin
      oldest_held = 1'b0;
      for (int r = 0; r < READERS; r++) begin
        oldest_held |= reader_busy[r] & (reader_tag[r] == oldest_tag);
      end
    end

    // The conditions are registered, and taken from values a cycle old. Each stays true once it holds,
    // and a stored slot does not change, so a release comes late but never early. The flag is dropped
    // for the cycle after a release, whose oldest slot is another one.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        release_ready <= 1'b0;
      end else begin
        release_ready <= ~ring_clear
                       & ~release_slot
                       & occupied[layer][oldest]
                       & front_seen_valid
                       & lead_valid[OTHER]
                       & closed_valid[OTHER]
                       & other_closed
                       & end_passed;
      end
    end

    assign release_slot = release_ready & ~oldest_held;

    // The writer sees a released slot only while its layer has closed fewer than HOLD_LEAD events past
    // the track side and past each reader's event. Until then the ring looks full to it, so a stored
    // slot never lies far enough ahead for its tag to name an older event. The pointer crosses in Gray
    // code, so it moves one step a cycle.
    localparam logic signed [9:0] HOLD_AT = 10'(HOLD_LEAD);
    logic signed [9:0] lead_near;

    assign lead_near = {lead[layer][8], lead[layer][8:0]};

    always_comb begin
      if (!lead_valid[layer]) begin
        hold = 1'b0;
      end else if (!lead_small) begin
        hold = ~lead[layer][LEAD_WIDTH-1];
      end else begin
        hold = lead_near >= HOLD_AT;
        for (int r = 0; r < READERS; r++) begin
          hold |= back_valid[r] & ((lead_near + signed'({2'b00, back[r]})) >= HOLD_AT);
        end
      end
    end

    assign published[3] = release_gray[layer][3];
    assign published[2] = published[3] ^ release_gray[layer][2];
    assign published[1] = published[2] ^ release_gray[layer][1];
    assign published[0] = published[1] ^ release_gray[layer][0];
    assign publish_next = published + 4'd1;

    // A clear that ends during a hold leaves the emptied ring full to the writer (pointer 8, Gray
    // 1100). The value follows the hold until the writers' ready has come through, and is kept from
    // then on. A count of trailers that the writers still hold holds the ring as well.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        release_gray[layer] <= 4'd0;
      end else if (ring_clear) begin
        if (choose) begin
          release_gray[layer] <= (hold || count_pending) ? 4'b1100 : 4'b0000;
        end
      end else if (!hold && !count_pending && published != released) begin
        release_gray[layer] <= publish_next ^ (publish_next >> 1);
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

    // Slot lookup for each reader. A stored slot lies less than HOLD_LEAD plus the close-record backlog
    // ahead of every reader's event, and less than BEHIND_LIMIT behind it, so equal tags name the same
    // event.
    for (genvar r = 0; r < READERS; r++) begin : g_reader
      logic reached;

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        assign match[r][layer][s] = occupied[layer][s] & (slot_tag[layer][s] == reader_tag[r]);
      end

      // The layer has closed the reader's event, from values a cycle old. A reader that took its track
      // in either of the last two cycles is not yet counted in them.
      assign reached = 9'(lead[layer][7:0]) + 9'(back[r]) > 9'd255;

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          closed[r][layer] <= 1'b0;
        end else begin
          closed[r][layer] <= ~ring_clear
                            & ~dispatch[r]
                            & ~dispatch_seen[r]
                            & lead_valid[layer]
                            & closed_valid[layer]
                            & (~lead[layer][LEAD_WIDTH-1] | (&lead[layer][LEAD_WIDTH-1:8] & reached));
        end
      end

      assign dropped[r][layer] = ~|match[r][layer] & closed[r][layer];
    end
  end

endmodule
