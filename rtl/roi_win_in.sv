module roi_win_in
  import roi_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic [63:1]           in_data,
  output logic                  win_ready,
  output logic                  queue_empty,

  input  logic [READERS-1:0]    reader_idle,
  output logic [READERS-1:0]    dispatch,
  output logic [READERS-1:0]    beat_load,
  output logic [63:1]           beat,

  input  logic                  marker_ready,
  output logic                  take_valid,
  output logic                  take_marker,
  output logic [7:0]            take_tag
);

  localparam int DEPTH = WIN_QUEUE_DEPTH;
  localparam int COUNT = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][63:0] store;
  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       read_pointer;
  logic [63:0]            queue_head;
  logic [COUNT-1:0]       count;
  logic [COUNT-1:0]       count_next;

  logic        head_valid;
  logic        head_first;
  logic        track_head;
  logic        marker_take;
  logic        pop;
  logic        push;
  logic        queue_pop;

  // head of the queue, or the input register when the queue is empty
  assign queue_empty = count == '0;
  assign head_valid = in_valid | ~queue_empty;
  assign {head_first, beat} = queue_empty ? {in_first, in_data} : queue_head;

  // one-hot pointers keep the head select to a single and-or level
  always_comb begin
    queue_head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      queue_head |= store[e] & {64{read_pointer[e]}};
    end
  end

  assign track_head = head_valid & head_first & ~beat[63];
  assign marker_take = head_valid & head_first & beat[63] & marker_ready;

  // lowest idle reader takes the track
  always_comb begin
    dispatch = '0;
    for (int r = READERS - 1; r >= 0; r--) begin
      if (reader_idle[r]) begin
        dispatch = '0;
        dispatch[r] = track_head;
      end
    end
  end

  // beat 1 always follows one cycle behind beat 0
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beat_load <= '0;
    end else begin
      beat_load <= dispatch;
    end
  end

  assign take_valid = |dispatch | marker_take;
  assign take_marker = beat[63];
  assign take_tag = beat[62:55];

  assign pop = take_valid | |beat_load;
  assign push = in_valid & ~(queue_empty & pop);
  assign queue_pop = pop & ~queue_empty;

  // queue storage, one clock gate an entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clock;
    logic [63:0] entry;

    roi_clock_gate u_gate (
      .clk(clk_core),
      .enable(push & write_pointer[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {in_first, in_data};
    end

    assign store[e] = entry;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= DEPTH'(1);
    end else if (push) begin
      write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_pointer <= DEPTH'(1);
    end else if (queue_pop) begin
      read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
    end
  end

  assign count_next = count + push - queue_pop;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      win_ready <= 1'b0;
    end else begin
      win_ready <= count_next <= COUNT'(DEPTH - WIN_READY_FREE);
    end
  end

endmodule
