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

  input  logic [READERS-1:0]                dispatch,
  input  logic [READERS-1:0]                reader_busy,

  output logic [READERS-1:0][1:0][SLOTS-1:0] match,
  output logic [READERS-1:0][1:0]           dropped,

  output logic [1:0][3:0]                   release_gray
);

  typedef logic [EVENT_WIDTH-1:0] lead_t;
  typedef logic [NEAR_WIDTH-1:0] near_t;

  // A near count is the tag below a few higher bits, which a new count takes from a reference and moves
  // by at most one.
  function automatic near_t place(logic [NEAR_WIDTH-9:0] high, logic [7:0] tag, logic up, logic down);
    return {high + (NEAR_WIDTH - 8)'(signed'({down, up | down})), tag};
  endfunction

  // the event with this tag nearest to a reference, within 128 events either side
  function automatic near_t nearest(near_t reference, logic [7:0] tag);
    logic behind;
    behind = 8'(tag - reference[7:0]) > 8'd127;
    return place(reference[NEAR_WIDTH-1:8], tag, ~behind & (tag < reference[7:0]), behind & (tag > reference[7:0]));
  endfunction

  near_t                      front;
  logic                       front_valid;
  logic                       front_marker;
  logic [7:0]                 take_step;
  near_t                      take_reference;
  near_t                      take_event;

  near_t [1:0]                last_closed;
  logic [1:0]                 closed_valid;
  logic [1:0]                 base_valid;
  near_t [1:0]                record_event;

  near_t [1:0][SLOTS-1:0]     slot_event;
  logic [1:0][SLOTS-1:0]      occupied;
  logic [1:0][2:0]            fill;
  near_t [READERS-1:0]        reader_event;
  logic [READERS-1:0][1:0]    closed;

  // the same counts one cycle late, against which the leads are kept
  near_t                      front_seen;
  logic                       front_seen_valid;
  logic                       front_seen_marker;
  logic [7:0]                 step_taken;
  logic [READERS-1:0]         dispatch_seen;
  lead_t [1:0]                lead;
  logic [1:0]                 lead_valid;
  logic                       clearing;

  // track side, the last event taken from the window queue
  assign take_step = take_tag - front[7:0];

  always_comb begin
    if (base_valid[0]) begin
      take_reference = last_closed[0];
    end else if (base_valid[1]) begin
      take_reference = last_closed[1];
    end else begin
      take_reference = '0;
    end
  end

  assign take_event = front_valid ? place(front[NEAR_WIDTH-1:8], take_tag, take_tag < front[7:0], 1'b0)
                                  : nearest(take_reference, take_tag);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_valid <= 1'b0;
    end else if (take_valid) begin
      front_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_valid) begin
      front <= take_event;
      front_marker <= take_marker;
    end
  end

  for (genvar r = 0; r < READERS; r++) begin : g_reader_event
    always_ff @(posedge clk_core) begin
      if (dispatch[r]) begin
        reader_event[r] <= take_event;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front_seen_valid <= 1'b0;
      dispatch_seen <= '0;
      clearing <= 1'b0;
    end else begin
      front_seen_valid <= front_valid;
      dispatch_seen <= dispatch;
      clearing <= ring_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    front_seen <= front;
    front_seen_marker <= front_marker;
    step_taken <= (take_valid && front_valid) ? take_step : 8'd0;
  end

  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    localparam int OTHER = 1 - layer;

    logic [7:0]  record_tag;
    near_t       record_reference;
    logic [8:0]  step_closed;
    logic        pair_valid;
    logic        record_stored;
    logic [3:0]  released;
    logic [3:0]  published;
    logic [3:0]  publish_next;
    logic [2:0]  oldest;
    near_t       oldest_event;
    near_t       relative;
    logic        other_closed;
    logic        end_passed;
    logic        hold;
    logic        oldest_held;
    logic        release_ready;
    logic        release_slot;

    assign record_tag = record_data[layer][8:1];
    assign record_stored = record_valid[layer] & record_data[layer][0];

    // Each record follows the last one of its own layer, 1 to 256 events on. After a core reset the
    // first record is placed against the track side, or against the other layer.
    always_comb begin
      if (front_valid) begin
        record_reference = front;
      end else if (base_valid[OTHER]) begin
        record_reference = last_closed[OTHER];
      end else begin
        record_reference = '0;
      end
    end

    assign record_event[layer] = base_valid[layer]
                               ? place(last_closed[layer][NEAR_WIDTH-1:8], record_tag, record_tag <= last_closed[layer][7:0], 1'b0)
                               : nearest(record_reference, record_tag);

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

    // the count survives ring_clear, so records after a clk_sys reset go on from it
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        base_valid[layer] <= 1'b0;
      end else if (record_valid[layer]) begin
        base_valid[layer] <= 1'b1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_valid[layer]) begin
        last_closed[layer] <= record_event[layer];
      end
    end

    always_ff @(posedge clk_core) begin
      if (record_stored) begin
        slot_event[layer][fill[layer]] <= record_event[layer];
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
    // its adder sees only registers. It starts from the near counts once both sides are valid, which
    // are then within 256 events of each other, and then moves by the registered steps of both sides.
    assign pair_valid = front_valid & base_valid[layer];

    always_ff @(posedge clk_core) begin
      step_closed <= (record_valid[layer] && base_valid[layer])
                   ? {record_tag == last_closed[layer][7:0], 8'(record_tag - last_closed[layer][7:0])}
                   : 9'd0;
    end

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        lead_valid[layer] <= 1'b0;
      end else begin
        lead_valid[layer] <= pair_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      if (!lead_valid[layer]) begin
        lead[layer] <= EVENT_WIDTH'(signed'(near_t'(last_closed[layer] - front)));
      end else begin
        lead[layer] <= lead[layer] + EVENT_WIDTH'(step_closed) - EVENT_WIDTH'(step_taken);
      end
    end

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
    assign oldest_event = slot_event[layer][oldest];
    assign relative = oldest_event - front_seen;

    // the other layer has closed the oldest event
    always_comb begin
      if (lead[OTHER][EVENT_WIDTH-1:NEAR_WIDTH-1] == '0 || lead[OTHER][EVENT_WIDTH-1:NEAR_WIDTH-1] == '1) begin
        other_closed = $signed(lead[OTHER][NEAR_WIDTH-1:0]) >= $signed(relative);
      end else begin
        other_closed = ~lead[OTHER][EVENT_WIDTH-1];
      end
    end

    assign end_passed = relative[NEAR_WIDTH-1] | (front_seen_marker & (relative == '0));

    always_comb begin
      oldest_held = 1'b0;
      for (int r = 0; r < READERS; r++) begin
        oldest_held |= reader_busy[r] & (reader_event[r] == oldest_event);
      end
    end

    // The conditions are registered, and taken from counts a cycle old. Each stays true once it holds,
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
    // the track side. Until then the ring looks full to it, so it never opens a slot for an event that
    // a near count could not name. The pointer crosses in Gray code, so it moves one step a cycle.
    assign hold = lead_valid[layer] & ~lead[layer][EVENT_WIDTH-1]
                & (lead[layer][EVENT_WIDTH-2:0] >= (EVENT_WIDTH - 1)'(HOLD_LEAD));

    assign published[3] = release_gray[layer][3];
    assign published[2] = published[3] ^ release_gray[layer][2];
    assign published[1] = published[2] ^ release_gray[layer][1];
    assign published[0] = published[1] ^ release_gray[layer][0];
    assign publish_next = published + 4'd1;

    // A clear that starts during a hold leaves the emptied ring full to the writer (pointer 8, Gray
    // 1100). The value is chosen in the first cycle of the clear and kept to its end, because the writer
    // can leave its own clear first.
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        release_gray[layer] <= 4'd0;
      end else if (ring_clear) begin
        if (!clearing) begin
          release_gray[layer] <= hold ? 4'b1100 : 4'b0000;
        end
      end else if (!hold && published != released) begin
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

    // Slot lookup for each reader. A reader's event lies less than 256 events behind the track side,
    // and a stored slot less than HOLD_LEAD plus the close-record backlog ahead of it, or less than 2048
    // behind while it waits for the other layer, so equal near counts name the same event.
    for (genvar r = 0; r < READERS; r++) begin : g_reader
      logic [7:0] back;
      logic       reached;

      // The bits above the tag are compared a cycle ahead, from the values that the slot and the
      // reader load, so the lookup itself stays an 8-bit compare.
      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic [NEAR_WIDTH-9:0] slot_high;
        logic [NEAR_WIDTH-9:0] reader_high;
        logic                  high_same;

        assign slot_high = (record_stored && fill[layer] == 3'(s)) ? record_event[layer][NEAR_WIDTH-1:8]
                                                                   : slot_event[layer][s][NEAR_WIDTH-1:8];
        assign reader_high = dispatch[r] ? take_event[NEAR_WIDTH-1:8] : reader_event[r][NEAR_WIDTH-1:8];

        always_ff @(posedge clk_core) begin
          high_same <= slot_high == reader_high;
        end

        assign match[r][layer][s] = occupied[layer][s] & high_same & (slot_event[layer][s][7:0] == reader_event[r][7:0]);
      end

      // The layer has closed the reader's event, from counts a cycle old. A reader that took its track
      // in either of the last two cycles is not yet counted in them.
      assign back = 8'(front_seen - reader_event[r]);
      assign reached = 9'(lead[layer][7:0]) + 9'(back) > 9'd255;

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          closed[r][layer] <= 1'b0;
        end else begin
          closed[r][layer] <= ~ring_clear
                            & ~dispatch[r]
                            & ~dispatch_seen[r]
                            & lead_valid[layer]
                            & closed_valid[layer]
                            & (~lead[layer][EVENT_WIDTH-1] | (&lead[layer][EVENT_WIDTH-1:8] & reached));
        end
      end

      assign dropped[r][layer] = ~|match[r][layer] & closed[r][layer];
    end
  end

endmodule
