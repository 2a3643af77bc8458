// ============================================================================
// tx_path.sv: tx lane distribution and buffers
// ============================================================================

module tx_path (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             tx_clk,
  input  logic             tx_rst_n,
  input  logic             scan_en,
  input  logic             tx_valid,
  input  logic [127:0]     tx_word,
  input  logic             tx_sof,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]       tx_mfas,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0][63:0] tx_data,
  output logic [6:0]       eg_tx_fill,
  output logic             eg_tx_run,
  output logic             tx_error_event
);

  // ==========================================================================
  // Distribution
  // ==========================================================================

  logic [3:0]       lane_valid;
  logic [3:0][63:0] lane_data;

  lane_distributor u_distributor (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .tx_valid   (tx_valid),
    .tx_word    (tx_word),
    .tx_sof     (tx_sof),
    .tx_mfas    (tx_mfas[1:0]),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [6:0] fill;
  logic [3:0] running;
  logic [3:0] dropped;

  // Egress timing trims on the fill of lane 0 alone
  lane_tx_buffer u_buffer_0 (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n),
    .wr_valid   (lane_valid[0]),
    .wr_data    (lane_data[0]),
    .wr_fill    (fill),
    .wr_running (running[0]),
    .wr_dropped (dropped[0]),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n),
    .rd_data    (tx_data[0])
  );

  for (genvar l = 1; l < 4; l++) begin : g_lane
    lane_tx_buffer u_buffer (
      .wr_clk     (core_clk),
      .wr_rst_n   (core_rst_n),
      .wr_valid   (lane_valid[l]),
      .wr_data    (lane_data[l]),
      /* verilator lint_off PINCONNECTEMPTY */
      .wr_fill    (),
      /* verilator lint_on PINCONNECTEMPTY */
      .wr_running (running[l]),
      .wr_dropped (dropped[l]),
      .rd_clk     (tx_clk),
      .rd_rst_n   (tx_rst_n),
      .rd_data    (tx_data[l])
    );
  end

  // ==========================================================================
  // Status to egress timing
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      eg_tx_fill     <= '0;
      eg_tx_run      <= 1'b0;
      tx_error_event <= 1'b0;
    end else begin
      eg_tx_fill     <= fill;
      eg_tx_run      <= &running;
      tx_error_event <= |dropped;
    end
  end

endmodule
