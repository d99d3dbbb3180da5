module roi_readout (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  input  logic        clk_ro,
  input  logic        ro_rst_n,
  output logic        ro_valid,
  input  logic        ro_ready,
  output logic [63:0] ro_data
);

  logic        write_side_ready;
  logic        read_ready_synced;
  logic        write_acknowledged;
  logic        write_clear;
  logic [8:0]  write_bin;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray_synced;
  logic        full;
  logic        ram_write;
  logic [7:0]  ram_write_address;
  logic [63:0] ram_write_data;

  logic        read_side_ready;
  logic        write_ready_synced;
  logic        read_clear;
  logic [8:0]  read_bin;
  logic [8:0]  read_gray;
  logic [8:0]  write_gray_synced;
  logic        available;
  logic        take;
  logic        issue;
  logic        fetched;
  logic [63:0] ram_read_data;

  // reset handshake, write side
  // The write side drops its ready flop whenever the read side shows a low, and raises it only after
  // that low has been acknowledged, because a short rst_ro_n inside a clk_core stop is never sampled
  // by a plain reset synchronizer.
  roi_sync u_sync_read_state (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(read_side_ready),
    .data_out(read_ready_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_side_ready <= 1'b0;
    end else begin
      write_side_ready <= (write_side_ready | ~write_acknowledged) & read_ready_synced;
    end
  end

  // reset high, so that only a low sampled after a reset counts as an acknowledge
  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_write_ack (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .data_in(write_ready_synced),
    .data_out(write_acknowledged)
  );

  assign write_clear = ~(write_side_ready & write_acknowledged & read_ready_synced);

  // write side
  for (genvar i = 0; i < 9; i++) begin : g_read_sync
    roi_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .data_in(read_gray[i]),
      .data_out(read_gray_synced[i])
    );
  end

  assign full = (write_bin ^ (write_bin >> 1)) == {~read_gray_synced[8:7], read_gray_synced[6:0]};
  assign write_ready = ~write_clear & ~full;

  // the pointer is published a cycle after the pins are loaded, when the macro has written the word
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
      ram_write <= 1'b0;
    end else begin
      if (write_clear) begin
        write_bin <= '0;
      end else if (write_valid) begin
        write_bin <= write_bin + 9'd1;
      end
      write_gray <= write_bin ^ (write_bin >> 1);
      ram_write <= write_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ram_write_address <= write_bin[7:0];
    ram_write_data <= write_data;
  end

  roi_readout_ram u_ram_high (
    .write_clk(clk_core),
    .write_enable(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data[63:32]),
    .read_clk(clk_ro),
    .read_enable(issue),
    .read_address(read_bin[7:0]),
    .read_data(ram_read_data[63:32])
  );

  roi_readout_ram u_ram_low (
    .write_clk(clk_core),
    .write_enable(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data[31:0]),
    .read_clk(clk_ro),
    .read_enable(issue),
    .read_address(read_bin[7:0]),
    .read_data(ram_read_data[31:0])
  );

  // reset handshake, read side
  always_ff @(posedge clk_ro or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      read_side_ready <= 1'b0;
    end else if (!write_ready_synced) begin
      read_side_ready <= 1'b1;
    end
  end

  roi_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_write_state (
    .clk(clk_ro),
    .rst_n(ro_rst_n),
    .data_in(write_side_ready),
    .data_out(write_ready_synced)
  );

  assign read_clear = ~(read_side_ready & write_ready_synced);

  // read side
  for (genvar i = 0; i < 9; i++) begin : g_write_sync
    roi_sync #(
      .STAGES(3)
    ) u_sync (
      .clk(clk_ro),
      .rst_n(ro_rst_n),
      .data_in(write_gray[i]),
      .data_out(write_gray_synced[i])
    );
  end

  // the macro output holds the last word read and serves as the stage before the port register
  // a read is issued only once that word has left or is leaving in this cycle
  assign available = (read_bin ^ (read_bin >> 1)) != write_gray_synced;
  assign take = ~ro_valid | ro_ready;
  assign issue = available & (~fetched | take);

  always_ff @(posedge clk_ro or negedge ro_rst_n) begin
    if (!ro_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      fetched <= 1'b0;
      ro_valid <= 1'b0;
    end else begin
      if (read_clear) begin
        read_bin <= '0;
        fetched <= 1'b0;
        ro_valid <= 1'b0;
      end else begin
        if (issue) begin
          read_bin <= read_bin + 9'd1;
        end
        fetched <= issue | (fetched & ~take);
        if (take) begin
          ro_valid <= fetched;
        end
      end
      read_gray <= read_bin ^ (read_bin >> 1);
    end
  end

  always_ff @(posedge clk_ro) begin
    if (take & fetched) begin
      ro_data <= ram_read_data;
    end
  end

endmodule
