module roi_shadow (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_rst_n,

  input  logic             update_request,
  output logic             update_ack,
  output logic             loaded,

  input  logic [1:0][15:0] radius,
  input  logic [1:0][7:0]  half_col,
  input  logic [1:0][5:0]  half_row,
  input  logic [3:0]       tol_row,
  input  logic [3:0]       tol_col,

  output logic [1:0][15:0] shadow_radius,
  output logic [1:0][7:0]  shadow_half_col,
  output logic [1:0][5:0]  shadow_half_row,
  output logic [3:0]       shadow_tol_row,
  output logic [3:0]       shadow_tol_col
);

  logic cfg_ready;
  logic request_synced;
  logic copy;

  roi_sync u_sync_cfg_reset (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(cfg_rst_n),
    .data_out(cfg_ready)
  );

  roi_sync u_sync_request (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(update_request),
    .data_out(request_synced)
  );

  // the register side holds its values from the request until this acknowledge
  assign copy = request_synced & ~update_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_ack <= 1'b0;
      loaded <= 1'b0;
    end else begin
      update_ack <= request_synced;
      if (!cfg_ready) begin
        loaded <= 1'b0;
      end else if (copy) begin
        loaded <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      shadow_radius <= radius;
      shadow_half_col <= half_col;
      shadow_half_row <= half_row;
      shadow_tol_row <= tol_row;
      shadow_tol_col <= tol_col;
    end
  end

endmodule
