module roi_trk_in
  import roi_pkg::*;
(
  input  logic        clk_sys,
  input  logic        sys_rst_n,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        loaded,

  input  logic        trk_valid,
  output logic        trk_ready,
  input  logic [15:0] trk_curv,
  input  logic [15:0] trk_phi,
  input  logic [15:0] trk_z0,
  input  logic [15:0] trk_cot,
  input  logic [7:0]  trk_id,
  input  logic [7:0]  trk_event,
  input  logic        trk_eoe,
  output logic [31:0] tracks,

  output logic        track_valid,
  input  logic        track_take,
  output logic [15:0] track_curv,
  output logic [15:0] track_phi,
  output logic [15:0] track_z0,
  output logic [15:0] track_cot,
  output logic [7:0]  track_id,
  output logic [7:0]  track_event,
  output logic        track_eoe
);

  localparam int WIDTH = 81;

  logic             sys_side_ready;
  logic             core_side_ready;
  logic             sys_ready_synced;
  logic             core_ready_synced;
  logic             core_acknowledged;
  logic             sys_clear;
  logic             core_clear;
  logic             loaded_synced;
  logic [WIDTH-1:0] port_word [2];
  logic             port_write_index;
  logic             port_read_index;
  logic [1:0]       port_level;
  logic [1:0]       port_level_next;
  logic             accept;
  logic             drain;
  logic             accepted_track;
  logic             fifo_full;
  logic             fifo_valid;
  logic             fifo_take;
  logic [WIDTH-1:0] fifo_data;

  // reset handshake
  // A reset side keeps its ready flop low until a low has come back from the other side, because a
  // short rst_sys_n inside a clk_core stop is never sampled by a plain reset synchronizer.
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_side_ready <= 1'b0;
    end else if (!core_ready_synced) begin
      sys_side_ready <= 1'b1;
    end
  end

  roi_sync u_sync_sys_state (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(sys_side_ready),
    .data_out(sys_ready_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_side_ready <= 1'b0;
    end else begin
      core_side_ready <= (core_side_ready | ~core_acknowledged) & sys_ready_synced;
    end
  end

  // reset high, so that only a low sampled after a reset counts as an acknowledge
  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_core_state (
    .clk(clk_sys),
    .rst_n(sys_rst_n),
    .data_in(core_side_ready),
    .data_out(core_ready_synced)
  );

  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_core_ack (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(core_ready_synced),
    .data_out(core_acknowledged)
  );

  assign sys_clear = ~(sys_side_ready & core_ready_synced);
  assign core_clear = ~(core_side_ready & core_acknowledged & sys_ready_synced);

  roi_sync u_sync_loaded (
    .clk(clk_sys),
    .rst_n(sys_rst_n),
    .data_in(loaded),
    .data_out(loaded_synced)
  );

  // port buffer
  // the second entry takes a word that arrives in the cycle after the fifo fills, because trk_ready is registered
  assign accept = trk_valid & trk_ready;
  assign drain = (port_level != 2'd0) & ~fifo_full;
  assign port_level_next = port_level + {1'b0, accept} - {1'b0, drain};

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      port_level <= '0;
      port_write_index <= 1'b0;
      port_read_index <= 1'b0;
      trk_ready <= 1'b0;
    end else if (sys_clear) begin
      port_level <= '0;
      port_write_index <= 1'b0;
      port_read_index <= 1'b0;
      trk_ready <= 1'b0;
    end else begin
      port_level <= port_level_next;
      port_write_index <= port_write_index ^ accept;
      port_read_index <= port_read_index ^ drain;
      trk_ready <= loaded_synced & ~port_level_next[1];
    end
  end

  always_ff @(posedge clk_sys) begin
    if (accept) begin
      port_word[port_write_index] <= {trk_eoe, trk_event, trk_id, trk_cot, trk_z0, trk_phi, trk_curv};
    end
  end

  // track counter
  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      accepted_track <= 1'b0;
      tracks <= '0;
    end else begin
      accepted_track <= accept & ~trk_eoe;
      tracks <= tracks + {31'd0, accepted_track};
    end
  end

  roi_async_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(TRACK_DEPTH)
  ) u_fifo (
    .write_clk(clk_sys),
    .write_rst_n(sys_rst_n),
    .write_clear(sys_clear),
    .write_valid(port_level != 2'd0),
    .write_data(port_word[port_read_index]),
    .full(fifo_full),
    .empty(),
    .read_clk(clk_core),
    .read_rst_n(core_rst_n),
    .read_clear(core_clear),
    .read_ready(fifo_take),
    .read_valid(fifo_valid),
    .read_data(fifo_data)
  );

  // output register
  // The FIFO's read mux and the wires to the extrapolator made one path of
  // 12.56 ns against 12.37 ns required at the slow corner (top sign-off, full
  // mode, read_gray to the extrapolator's input register). This register
  // splits it. It takes a word whenever it is empty or its word is taken, so
  // the stream keeps one track a cycle and comes one cycle later, and it is
  // emptied with the FIFO's read side.
  assign fifo_take = ~track_valid | track_take;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_valid <= 1'b0;
    end else if (core_clear) begin
      track_valid <= 1'b0;
    end else if (fifo_take) begin
      track_valid <= fifo_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_take & fifo_valid) begin
      {track_eoe, track_event, track_id, track_cot, track_z0, track_phi, track_curv} <= fifo_data;
    end
  end

endmodule
