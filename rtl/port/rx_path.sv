// ============================================================================
// rx_path.sv: rx lane alignment, buffers and deskew
// ============================================================================

module rx_path (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic [3:0]       rx_clk,
  input  logic [3:0]       rx_rst_n,
  input  logic [3:0][63:0] rx_data,
  output logic [3:0]       rx_slip,
  input  logic             ingress_enable,
  output logic             rx_valid,
  output logic [127:0]     rx_word,
  output logic             rx_sof,
  output logic             rx_locked,
  output logic [3:0]       lane_in_frame,
  output logic             lof_event
);

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [3:0]       aligned;
  logic [3:0]       write_valid;
  logic [3:0][63:0] write_data;
  logic [3:0]       read_enable;
  logic [3:0]       read_ready;
  logic [3:0][63:0] read_data;

  for (genvar l = 0; l < 4; l++) begin : g_lane

    lane_align u_align (
      .clk      (rx_clk[l]),
      .rst_n    (rx_rst_n[l]),
      .rx_data  (rx_data[l]),
      .rx_slip  (rx_slip[l]),
      .in_frame (aligned[l]),
      .wr_valid (write_valid[l]),
      .wr_data  (write_data[l])
    );

    lane_rx_buffer u_buffer (
      .wr_clk   (rx_clk[l]),
      .wr_rst_n (rx_rst_n[l]),
      .wr_valid (write_valid[l]),
      .wr_data  (write_data[l]),
      .rd_clk   (core_clk),
      .rd_rst_n (core_rst_n),
      .rd_en    (read_enable[l]),
      .rd_ready (read_ready[l]),
      .rd_data  (read_data[l])
    );

    tsi_sync u_sync_in_frame (
      .clk (core_clk),
      .d   (aligned[l]),
      .q   (lane_in_frame[l])
    );

  end

  // ==========================================================================
  // Deskew
  // ==========================================================================

  deskew u_deskew (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .enable        (ingress_enable),
    .lane_in_frame (lane_in_frame),
    .rd_ready      (read_ready),
    .rd_en         (read_enable),
    .rd_data       (read_data),
    .rx_valid      (rx_valid),
    .rx_word       (rx_word),
    .rx_sof        (rx_sof),
    .rx_locked     (rx_locked),
    .lof_event     (lof_event)
  );

endmodule
