(* keep_hierarchy *)
module roi_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  output logic             empty,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];

  logic [ADDR:0] write_gray;
  logic [ADDR:0] write_bin;
  logic [ADDR:0] write_gray_next;
  logic [ADDR:0] read_gray_synced;

  logic [ADDR:0] read_gray;
  logic [ADDR:0] read_bin;
  logic [ADDR:0] read_gray_next;
  logic [ADDR:0] write_gray_synced;

  logic write_take;
  logic read_take;

  // write side
  always_comb begin
    write_bin[ADDR] = write_gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      write_bin[i] = write_bin[i+1] ^ write_gray[i];
    end
  end

  assign write_gray_next = (write_bin + 1'b1) ^ ((write_bin + 1'b1) >> 1);

  // the side is full while it is being cleared, so the producer sees no space
  assign full = write_clear | (write_gray == {~read_gray_synced[ADDR:ADDR-1], read_gray_synced[ADDR-2:0]});
  assign write_take = write_valid & ~full;

  // the write side's view, every entry written has been read
  assign empty = write_gray == read_gray_synced;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write_clear) begin
      write_gray <= '0;
    end else if (write_take) begin
      write_gray <= write_gray_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      store[write_bin[ADDR-1:0]] <= write_data;
    end
  end

  for (genvar i = 0; i <= ADDR; i++) begin : g_read_sync
    roi_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(write_clk),
      .rst_n(write_rst_n),
      .data_in(read_gray[i]),
      .data_out(read_gray_synced[i])
    );
  end

  // read side
  always_comb begin
    read_bin[ADDR] = read_gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      read_bin[i] = read_bin[i+1] ^ read_gray[i];
    end
  end

  assign read_gray_next = (read_bin + 1'b1) ^ ((read_bin + 1'b1) >> 1);

  assign read_valid = ~read_clear & (read_gray != write_gray_synced);
  assign read_take = read_valid & read_ready;
  assign read_data = store[read_bin[ADDR-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (read_clear) begin
      read_gray <= '0;
    end else if (read_take) begin
      read_gray <= read_gray_next;
    end
  end

  for (genvar i = 0; i <= ADDR; i++) begin : g_write_sync
    roi_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(read_clk),
      .rst_n(read_rst_n),
      .data_in(write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

endmodule
