package roi_pkg;

  // readers per partition, fixed at the first synthesis
  localparam int READERS = 2;

  localparam int SECTORS = 4;
  localparam int SLOTS = 8;
  localparam int BINS = 16;
  localparam int BIN_DEPTH = 8;
  localparam int CANDIDATES = 8;

  localparam int TRACK_DEPTH = 16;
  localparam int CLOSE_DEPTH = 8;
  localparam int WIN_QUEUE_DEPTH = 24;
  localparam int READOUT_DEPTH = 256;

  // partition
  localparam int MATCH_QUEUE_DEPTH = 4;
  localparam int MATCH_ROOM = 3;
  localparam int OUTPUT_DEPTH = 4;
  localparam int WIN_READY_FREE = 8;

  // slot control counts
  // Each layer's lead over the track side is counted in LEAD_WIDTH bits, so it is exact up to 2^31
  // events. A writer sees no released slot while its layer leads the oldest event in the core by
  // HOLD_LEAD events or more, so that 8-bit tags of slots and readers stay within a window of
  // -BEHIND_LIMIT to 255 - BEHIND_LIMIT events of the track side.
  localparam int LEAD_WIDTH = 32;
  localparam int HOLD_LEAD = 112;
  localparam int BEHIND_LIMIT = 112;

  // reader output word, a doublet or the end of a track
  typedef struct packed {
    logic       track_end;
    logic [7:0] tag;
    logic [7:0] track;
    logic [9:0] row_a;
    logic [9:0] col_a;
    logic [9:0] row_b;
    logic [9:0] col_b;
    logic       split;
    logic       bin_full;
    logic       cand_full;
  } entry_t;

  // tag x is at or after tag t
  function automatic logic at_or_after(logic [7:0] x, logic [7:0] t);
    return 8'(x - t) < 8'd128;
  endfunction

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_RADIUS_A = 8'h02;
  localparam logic [7:0] ADDR_RADIUS_B = 8'h03;
  localparam logic [7:0] ADDR_WINDOW_A = 8'h04;
  localparam logic [7:0] ADDR_WINDOW_B = 8'h05;
  localparam logic [7:0] ADDR_MATCH = 8'h06;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_TRACKS = 8'h09;
  localparam logic [7:0] ADDR_EVENTS = 8'h0A;
  localparam logic [7:0] ADDR_HIT_DROPS = 8'h0B;

  localparam logic [31:0] ID_VALUE = 32'h524F_4901;
  localparam logic [15:0] RADIUS_A_RESET = 16'h0400;
  localparam logic [15:0] RADIUS_B_RESET = 16'h0C00;
  localparam logic [7:0] HALF_COL_RESET = 8'd16;
  localparam logic [5:0] HALF_ROW_RESET = 6'd8;
  localparam logic [3:0] TOL_ROW_RESET = 4'd4;
  localparam logic [3:0] TOL_COL_RESET = 4'd4;

endpackage
