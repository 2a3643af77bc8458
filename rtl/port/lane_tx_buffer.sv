// ============================================================================
// lane_tx_buffer.sv: two-clock tx lane buffer
// ============================================================================

module lane_tx_buffer
  import tsi_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [6:0]  wr_fill,
  output logic        wr_running,
  output logic        wr_dropped,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic [63:0] rd_data
);

  function automatic logic [6:0] to_gray(input logic [6:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    from_gray[6] = value[6];
    for (int i = 5; i >= 0; i--) begin
      from_gray[i] = from_gray[i+1] ^ value[i];
    end
  endfunction

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic       wr_active;
  logic       wr_peer_active;
  logic       wr_peer_running;
  logic       wr_hold;
  logic [6:0] wr_bin;
  logic [6:0] wr_gray;
  logic [6:0] rd_gray_at_wr;
  logic [6:0] rd_bin_at_wr;
  logic       wr_full;
  logic       wr_write;

  logic       rd_active;
  logic       rd_running;
  logic [6:0] rd_gray;

  always_ff @(posedge wr_clk) begin
    wr_active <= wr_rst_n;
  end

  tsi_sync u_sync_rd_active (
    .clk (wr_clk),
    .d   (rd_active),
    .q   (wr_peer_active)
  );

  tsi_sync u_sync_rd_running (
    .clk (wr_clk),
    .d   (rd_running),
    .q   (wr_peer_running)
  );

  tsi_sync #(.WIDTH(7)) u_sync_rd_gray (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_at_wr)
  );

  always_ff @(posedge wr_clk) begin
    rd_bin_at_wr <= from_gray(rd_gray_at_wr);
  end

  // Pointers clear a cycle after the active flag falls, so the peer sees the
  // flag before the pointer jumps
  assign wr_hold  = ~wr_active | ~wr_peer_active;
  assign wr_full  = (wr_bin[6] != rd_bin_at_wr[6]) & (wr_bin[5:0] == rd_bin_at_wr[5:0]);
  assign wr_write = wr_valid & ~wr_hold & ~wr_full;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_write) begin
      wr_bin  <= wr_bin + 7'd1;
      wr_gray <= to_gray(wr_bin + 7'd1);
    end
  end

  // The read pointer clears later than wr_bin, through its own
  // synchronizer, so the fill and run flag read 0 while held
  assign wr_fill    = wr_hold ? 7'd0 : wr_bin - rd_bin_at_wr;
  assign wr_running = wr_peer_running & ~wr_hold;
  assign wr_dropped = wr_valid & ~wr_hold & wr_full;

  // ==========================================================================
  // Storage
  // ==========================================================================

  logic [6:0]  rd_bin;
  logic        rd_take;
  logic [63:0] ram_data;

  tsi_ram_64x64 u_ram (
    .wclk  (wr_clk),
    .wen   (wr_write),
    .waddr (wr_bin[5:0]),
    .wdata (wr_data),
    .rclk  (rd_clk),
    .ren   (rd_take),
    .raddr (rd_bin[5:0]),
    .rdata (ram_data)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic       rd_peer_active;
  logic       rd_hold;
  logic [6:0] wr_gray_at_rd;
  logic [6:0] wr_bin_at_rd;
  logic [6:0] rd_avail;
  logic       rd_fetched;

  always_ff @(posedge rd_clk) begin
    rd_active <= rd_rst_n;
  end

  tsi_sync u_sync_wr_active (
    .clk (rd_clk),
    .d   (wr_active),
    .q   (rd_peer_active)
  );

  tsi_sync #(.WIDTH(7)) u_sync_wr_gray (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_at_rd)
  );

  always_ff @(posedge rd_clk) begin
    wr_bin_at_rd <= from_gray(wr_gray_at_rd);
  end

  assign rd_hold  = ~rd_active | ~rd_peer_active;
  assign rd_avail = wr_bin_at_rd - rd_bin;
  assign rd_take  = rd_running & ~rd_hold & (rd_avail != 7'd0);

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin  <= rd_bin + 7'd1;
      rd_gray <= to_gray(rd_bin + 7'd1);
    end
  end

  // Start once the fill reaches the trim target
  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_running <= 1'b0;
    end else if (rd_avail >= 7'(TX_START_FILL)) begin
      rd_running <= 1'b1;
    end
  end

  // Zeros while empty or held
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n | rd_hold) begin
      rd_fetched <= 1'b0;
      rd_data    <= '0;
    end else begin
      rd_fetched <= rd_take;
      rd_data    <= rd_fetched ? ram_data : 64'd0;
    end
  end

endmodule
