module roi_hit_relay (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       port_a_valid,
  input  logic [3:0][31:0] port_a_data,
  input  logic [3:0]       port_b_valid,
  input  logic [3:0][31:0] port_b_data,
  output logic [3:0]       sector_a_valid,
  output logic [3:0][31:0] sector_a_data,
  output logic [3:0]       sector_b_valid,
  output logic [3:0][31:0] sector_b_data,
  input  logic [3:0]       sector_drop_a,
  input  logic [3:0]       sector_drop_b,
  output logic [31:0]      hit_drops
);

  logic [3:0]       entry_a_valid;
  logic [3:0][31:0] entry_a_data;
  logic [3:0]       entry_b_valid;
  logic [3:0][31:0] entry_b_data;
  logic [7:0]       drop;
  logic [3:0]       drop_count;

  always_comb begin
    drop_count = '0;
    for (int i = 0; i < 8; i++) begin
      drop_count = drop_count + {3'b000, drop[i]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_a_valid <= '0;
      entry_b_valid <= '0;
      sector_a_valid <= '0;
      sector_b_valid <= '0;
      drop <= '0;
      hit_drops <= '0;
    end else begin
      entry_a_valid <= port_a_valid;
      entry_b_valid <= port_b_valid;
      sector_a_valid <= entry_a_valid;
      sector_b_valid <= entry_b_valid;
      drop <= {sector_drop_b, sector_drop_a};
      hit_drops <= hit_drops + {28'd0, drop_count};
    end
  end

  // port register and strip entry register
  always_ff @(posedge clk) begin
    entry_a_data <= port_a_data;
    entry_b_data <= port_b_data;
    sector_a_data <= entry_a_data;
    sector_b_data <= entry_b_data;
  end

endmodule
