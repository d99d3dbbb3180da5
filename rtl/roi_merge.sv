module roi_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       dbl_valid,
  input  logic [3:0]       dbl_first,
  input  logic [3:0][31:0] dbl_data,
  output logic [3:0]       dbl_ready,

  input  logic             write_ready,
  output logic             write_valid,
  output logic [63:0]      write_data,
  output logic [31:0]      events
);

  // six words a link keep eight beats free while two words wait
  localparam int DEPTH = 6;

  logic [3:0]            beat_valid;
  logic [3:0]            beat_first;
  logic [3:0][31:0]      beat_data;
  logic [3:0][63:0]      head;
  logic [3:0]            head_valid;
  logic [3:0]            eligible;
  logic [3:0]            pop;
  logic [1:0]            last;
  logic [1:0]            grant;
  logic                  doublet_go;
  logic                  trailer_go;
  logic                  all_markers;
  logic [15:0]           count_sum;
  logic [3:0]            drop_a;
  logic [3:0]            drop_b;
  logic [3:0]            cand_full;
  logic [3:0]            bin_full;
  logic [63:0]           trailer;
  logic [63:0]           granted;
  logic [63:0]           doublet;
  logic                  trailer_written;

  // link port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= dbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= dbl_first;
    beat_data <= dbl_data;
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic [63:0] store [DEPTH];
    logic        high_write;
    logic [2:0]  write_index;
    logic [2:0]  read_index;
    logic [2:0]  count;
    logic [2:0]  count_next;
    logic        half;
    logic        half_next;
    logic        word_done;
    logic        space;

    // the first beat holds bits 63:32 and the second completes the word
    assign word_done = beat_valid[link] & ~beat_first[link];
    assign half_next = beat_valid[link] ? beat_first[link] : half;
    assign count_next = count + {2'd0, word_done} - {2'd0, pop[link]};
    assign space = {count_next, half_next} <= 4'd4;

    assign high_write = beat_valid[link] & beat_first[link];

    // one clock gate for each half word in place of load enables
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic        clk_high;
      logic        clk_low;
      logic [31:0] high;
      logic [31:0] low;

      roi_clock_gate u_gate_high (
        .clk(clk),
        .enable(high_write & (write_index == 3'(entry))),
        .test_enable(scan_en),
        .gated_clk(clk_high)
      );

      roi_clock_gate u_gate_low (
        .clk(clk),
        .enable(word_done & (write_index == 3'(entry))),
        .test_enable(scan_en),
        .gated_clk(clk_low)
      );

      always_ff @(posedge clk_high) begin
        high <= beat_data[link];
      end

      always_ff @(posedge clk_low) begin
        low <= beat_data[link];
      end

      assign store[entry] = {high, low};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= '0;
        read_index <= '0;
        count <= '0;
        half <= 1'b0;
        dbl_ready[link] <= 1'b0;
      end else begin
        if (word_done) begin
          write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
        end
        if (pop[link]) begin
          read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
        end
        count <= count_next;
        half <= half_next;
        dbl_ready[link] <= space;
      end
    end

    assign head[link] = store[read_index];
    assign head_valid[link] = count != 3'd0;
  end

  // doublets of the current event, round robin
  assign eligible = head_valid & ~{head[3][55], head[2][55], head[1][55], head[0][55]};
  assign all_markers = &(head_valid & {head[3][55], head[2][55], head[1][55], head[0][55]});

  always_comb begin
    grant = last;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last + 2'(offset))]) begin
        grant = 2'(last + 2'(offset));
      end
    end
  end

  assign doublet_go = write_ready & (eligible != 4'd0);
  assign trailer_go = write_ready & all_markers;

  always_comb begin
    pop = '0;
    if (trailer_go) begin
      pop = 4'b1111;
    end else if (doublet_go) begin
      pop[grant] = 1'b1;
    end
  end

  // event trailer from the four markers
  assign count_sum = (head[0][54:39] + head[1][54:39]) + (head[2][54:39] + head[3][54:39]);
  assign drop_a = {head[3][38], head[2][38], head[1][38], head[0][38]};
  assign drop_b = {head[3][37], head[2][37], head[1][37], head[0][37]};
  assign cand_full = {head[3][36], head[2][36], head[1][36], head[0][36]};
  assign bin_full = {head[3][35], head[2][35], head[1][35], head[0][35]};
  assign trailer = {head[0][63:56], 1'b1, count_sum, drop_a, drop_b, |cand_full, |bin_full, 29'd0};

  assign granted = head[grant];
  assign doublet = {granted[63:47], grant, granted[44:0]};

  assign write_valid = doublet_go | trailer_go;
  assign write_data = trailer_go ? trailer : doublet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      trailer_written <= 1'b0;
      events <= '0;
    end else begin
      if (doublet_go) begin
        last <= grant;
      end
      trailer_written <= trailer_go;
      events <= events + {31'd0, trailer_written};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    !all_markers || ((head[1][63:56] == head[0][63:56]) && (head[2][63:56] == head[0][63:56]) && (head[3][63:56] == head[0][63:56])))
    else $error("markers of event %0d disagree in tag", head[0][63:56]);

endmodule
