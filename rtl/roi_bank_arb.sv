module roi_bank_arb
  import roi_pkg::*;
#(
  parameter logic LAYER = 1'b0,
  parameter logic BANK = 1'b0
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,

  input  logic [READERS-1:0]           request_valid,
  input  logic [READERS-1:0]           request_layer,
  input  logic [READERS-1:0]           request_bank,
  input  logic [READERS-1:0][8:0]      request_address,
  output logic [READERS-1:0]           grant,

  output logic                         read_enable,
  output logic [8:0]                   read_address
);

  localparam int POINTER = (READERS > 1) ? $clog2(READERS) : 1;

  logic [READERS-1:0] request;
  logic [POINTER-1:0] last;

  assign request = request_valid & ~(request_layer ^ {READERS{LAYER}}) & ~(request_bank ^ {READERS{BANK}});

  // round robin, starting after the last reader served
  always_comb begin
    grant = '0;
    for (int step = 1; step <= READERS; step++) begin
      for (int r = 0; r < READERS; r++) begin
        if ((r == (int'(last) + step) % READERS) && request[r] && grant == '0) begin
          grant[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      last <= '0;
    end else begin
      for (int r = 0; r < READERS; r++) begin
        if (grant[r]) begin
          last <= POINTER'(r);
        end
      end
    end
  end

  // address of the granted reader straight to the macro pins
  always_comb begin
    read_address = '0;
    for (int r = 0; r < READERS; r++) begin
      read_address |= grant[r] ? request_address[r] : 9'd0;
    end
  end

  assign read_enable = |request;

endmodule
