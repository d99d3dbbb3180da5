(* keep_hierarchy *)
module roi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan takes the raw reset so that the tester controls it directly
  assign rst_sync_n = scan_mode ? rst_n : stage[1];

endmodule
