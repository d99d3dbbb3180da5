module roi_regs
  import roi_pkg::*;
(
  input  logic             clk_cfg,
  input  logic             rst_n,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [7:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic [31:0]      cfg_rdata,

  output logic             rate_full,
  output logic [1:0][15:0] radius,
  output logic [1:0][7:0]  half_col,
  output logic [1:0][5:0]  half_row,
  output logic [3:0]       tol_row,
  output logic [3:0]       tol_col,

  output logic             update_request,
  input  logic             update_ack,
  input  logic             loaded,
  input  logic             mode_full,
  input  logic             mode_reduced,

  input  logic             clk_sys,
  input  logic             sys_rst_n,
  input  logic [31:0]      tracks,
  input  logic [31:0]      hit_drops,

  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic [31:0]      events
);

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        armed;
  logic        active;
  logic        done;
  logic        config_write;
  logic        sys_read;
  logic        core_read;
  logic [31:0] read_value;

  logic        update_ack_synced;
  logic        update_pending;
  logic        loaded_synced;
  logic        full_synced;
  logic        reduced_synced;

  logic        sys_request;
  logic        sys_request_synced;
  logic        sys_ack;
  logic        sys_ack_synced;
  logic [31:0] tracks_snapshot;
  logic [31:0] hit_drops_snapshot;

  logic        core_request;
  logic        core_request_synced;
  logic        core_ack;
  logic        core_ack_synced;
  logic [31:0] events_snapshot;

  // status inputs
  roi_sync u_sync_update_ack (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(update_ack),
    .data_out(update_ack_synced)
  );

  roi_sync u_sync_loaded (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(loaded),
    .data_out(loaded_synced)
  );

  roi_sync u_sync_full (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(mode_full),
    .data_out(full_synced)
  );

  roi_sync u_sync_reduced (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(mode_reduced),
    .data_out(reduced_synced)
  );

  // access decode
  assign config_write = write_q & (address_q >= ADDR_RADIUS_A) & (address_q <= ADDR_MATCH);
  assign sys_read = ~write_q & ((address_q == ADDR_TRACKS) | (address_q == ADDR_HIT_DROPS));
  assign core_read = ~write_q & (address_q == ADDR_EVENTS);

  // a configuration write waits until the core has taken the previous update
  always_comb begin
    if (config_write) begin
      done = active & ~update_pending & ~update_request;
    end else if (sys_read) begin
      done = active & sys_request & sys_ack_synced;
    end else if (core_read) begin
      done = active & core_request & core_ack_synced;
    end else begin
      done = active;
    end
  end

  always_comb begin
    case (address_q)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, rate_full};
      ADDR_RADIUS_A: read_value = {16'd0, radius[0]};
      ADDR_RADIUS_B: read_value = {16'd0, radius[1]};
      ADDR_WINDOW_A: read_value = {18'd0, half_row[0], half_col[0]};
      ADDR_WINDOW_B: read_value = {18'd0, half_row[1], half_col[1]};
      ADDR_MATCH: read_value = {24'd0, tol_col, tol_row};
      ADDR_STATUS: read_value = {29'd0, loaded_synced, reduced_synced, full_synced};
      ADDR_TRACKS: read_value = tracks_snapshot;
      ADDR_EVENTS: read_value = events_snapshot;
      ADDR_HIT_DROPS: read_value = hit_drops_snapshot;
      default: read_value = '0;
    endcase
  end

  // port registers
  always_ff @(posedge clk_cfg) begin
    write_q <= cfg_we;
    address_q <= cfg_addr;
    write_data_q <= cfg_wdata;
  end

  // handshake
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      armed <= 1'b1;
      active <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_q <= cfg_req;
      cfg_ack <= done;
      cfg_rdata <= (done & ~write_q) ? read_value : '0;
      if (done) begin
        armed <= 1'b0;
        active <= 1'b0;
      end else begin
        if (!request_q) begin
          armed <= 1'b1;
        end
        if (request_q & armed) begin
          active <= 1'b1;
        end
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      rate_full <= 1'b0;
      radius[0] <= RADIUS_A_RESET;
      radius[1] <= RADIUS_B_RESET;
      half_col <= {2{HALF_COL_RESET}};
      half_row <= {2{HALF_ROW_RESET}};
      tol_row <= TOL_ROW_RESET;
      tol_col <= TOL_COL_RESET;
    end else if (done & write_q) begin
      case (address_q)
        ADDR_CTRL: begin
          rate_full <= write_data_q[0];
        end
        ADDR_RADIUS_A: begin
          radius[0] <= write_data_q[15:0];
        end
        ADDR_RADIUS_B: begin
          radius[1] <= write_data_q[15:0];
        end
        ADDR_WINDOW_A: begin
          half_col[0] <= write_data_q[7:0];
          half_row[0] <= write_data_q[13:8];
        end
        ADDR_WINDOW_B: begin
          half_col[1] <= write_data_q[7:0];
          half_row[1] <= write_data_q[13:8];
        end
        ADDR_MATCH: begin
          tol_row <= write_data_q[3:0];
          tol_col <= write_data_q[7:4];
        end
        default: begin
        end
      endcase
    end
  end

  // shadow update, four-phase toward the core
  // a low loaded flag from the core starts a reload, which covers a reset on either side
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      update_request <= 1'b0;
      update_pending <= 1'b0;
    end else begin
      if (update_request & update_ack_synced) begin
        update_request <= 1'b0;
      end else if (~update_ack_synced & (update_pending | ~loaded_synced)) begin
        update_request <= 1'b1;
        update_pending <= 1'b0;
      end
      if (done & config_write) begin
        update_pending <= 1'b1;
      end
    end
  end

  // snapshot requests, four-phase toward each counter domain
  always_ff @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      sys_request <= 1'b0;
      core_request <= 1'b0;
    end else begin
      if (sys_request & sys_ack_synced) begin
        sys_request <= 1'b0;
      end else if (active & sys_read & ~sys_ack_synced) begin
        sys_request <= 1'b1;
      end
      if (core_request & core_ack_synced) begin
        core_request <= 1'b0;
      end else if (active & core_read & ~core_ack_synced) begin
        core_request <= 1'b1;
      end
    end
  end

  roi_sync u_sync_sys_ack (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(sys_ack),
    .data_out(sys_ack_synced)
  );

  roi_sync u_sync_core_ack (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .data_in(core_ack),
    .data_out(core_ack_synced)
  );

  // clk_sys snapshot
  roi_sync u_sync_sys_request (
    .clk(clk_sys),
    .rst_n(sys_rst_n),
    .data_in(sys_request),
    .data_out(sys_request_synced)
  );

  always_ff @(posedge clk_sys or negedge sys_rst_n) begin
    if (!sys_rst_n) begin
      sys_ack <= 1'b0;
    end else begin
      sys_ack <= sys_request_synced;
    end
  end

  always_ff @(posedge clk_sys) begin
    if (sys_request_synced & ~sys_ack) begin
      tracks_snapshot <= tracks;
      hit_drops_snapshot <= hit_drops;
    end
  end

  // clk_core snapshot
  roi_sync u_sync_core_request (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(core_request),
    .data_out(core_request_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_request_synced;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_request_synced & ~core_ack) begin
      events_snapshot <= events;
    end
  end

endmodule
