module roi_hit_writer
  import roi_pkg::*;
(
  input  logic                               clk_sys,
  input  logic                               rst_sys_n,
  input  logic                               ring_clear,
  input  logic                               scan_en,

  input  logic                               hit_valid,
  input  logic [31:0]                        hit_data,

  input  logic [3:0]                         release_gray,

  output logic                               write_enable_0,
  output logic                               write_enable_1,
  output logic [8:0]                         write_address,
  output logic [31:0]                        write_data,

  output logic [SLOTS-1:0][BINS-1:0][3:0]    counts,

  output logic                               close_valid,
  output logic [8:0]                         close_data,
  input  logic                               close_full,

  output logic                               drop
);

  typedef enum logic [1:0] {
    DISCARD,
    IDLE,
    STORED,
    DROPPED
  } state_t;

  state_t state;

  logic        word_valid;
  logic [31:0] word;
  logic        word_trailer;
  logic        word_hit;
  logic [3:0]  bin;

  logic [3:0]  release_synced;
  logic [3:0]  release_bin;
  logic [3:0]  fill;
  logic        slot_free;
  logic        event_stored;
  logic        advance;

  logic [BINS-1:0][3:0] working;
  logic [3:0]  bin_count;
  logic        bin_saturated;
  logic        write_hit;

  // port register
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk_sys) begin
    word <= hit_data;
  end

  assign word_trailer = word_valid & word[31];
  assign word_hit = word_valid & ~word[31];
  assign bin = word[22:19];

  // release pointer from the core
  for (genvar i = 0; i < 4; i++) begin : g_release_sync
    roi_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(clk_sys),
      .rst_n(rst_sys_n),
      .data_in(release_gray[i]),
      .data_out(release_synced[i])
    );
  end

  assign release_bin[3] = release_synced[3];
  assign release_bin[2] = release_bin[3] ^ release_synced[2];
  assign release_bin[1] = release_bin[2] ^ release_synced[1];
  assign release_bin[0] = release_bin[1] ^ release_synced[0];

  assign slot_free = (fill ^ release_bin) != 4'b1000;

  // event decision for the current word
  assign event_stored = ~ring_clear & ((state == STORED) | ((state == IDLE) & slot_free));

  assign bin_count = working[bin];
  assign bin_saturated = bin_count[3] & bin_count[0];
  assign write_hit = word_hit & event_stored & ~bin_count[3];

  // a close record that finds the queue full is lost, so its event keeps no slot and the core
  // later takes it for dropped
  assign advance = word_trailer & event_stored & ~close_full;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state <= DISCARD;
    end else if (ring_clear) begin
      state <= DISCARD;
    end else if (word_trailer) begin
      state <= IDLE;
    end else if (word_hit && state == IDLE) begin
      state <= slot_free ? STORED : DROPPED;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      fill <= 4'd0;
    end else if (ring_clear) begin
      fill <= 4'd0;
    end else if (advance) begin
      fill <= fill + 4'd1;
    end
  end

  // counts of the open event, left at zero by every trailer
  always_ff @(posedge clk_sys) begin
    if (word_trailer) begin
      working <= '0;
    end else if (word_hit && event_stored && !bin_saturated) begin
      working[bin] <= bin_count + 4'd1;
    end
  end

  // count table, one clock gate a slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_clock;
    logic [BINS-1:0][3:0] slot_counts;

    roi_clock_gate u_gate (
      .clk(clk_sys),
      .enable(advance && fill[2:0] == 3'(s)),
      .test_enable(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_counts <= working;
    end

    assign counts[s] = slot_counts;
  end

  // bank write
  assign write_enable_0 = write_hit & ~bin[0];
  assign write_enable_1 = write_hit & bin[0];
  assign write_address = {fill[2:0], bin[3:1], bin_count[2:0]};
  assign write_data = word;

  // close record
  assign close_valid = word_trailer;
  assign close_data = {word[30:23], event_stored};

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      drop <= 1'b0;
    end else begin
      drop <= word_hit & ~write_hit;
    end
  end

endmodule
