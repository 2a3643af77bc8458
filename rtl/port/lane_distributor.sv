// ============================================================================
// lane_distributor.sv: block rotation onto the four tx lanes
// ============================================================================

module lane_distributor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tx_valid,
  input  logic [127:0]     tx_word,
  input  logic             tx_sof,
  input  logic [1:0]       tx_mfas,
  output logic [3:0]       lane_valid,
  output logic [3:0][63:0] lane_data
);

  // ==========================================================================
  // Lane of the block
  // ==========================================================================

  logic [1:0] lane;
  logic [1:0] next_lane;
  logic       placed;
  logic       accept;
  logic [3:0] high_now;

  // Blocks ahead of the first frame start after reset have no known lane and are dropped
  assign lane   = tx_sof ? tx_mfas : next_lane;
  assign accept = tx_valid & (tx_sof | placed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_lane <= '0;
      placed    <= 1'b0;
    end else if (accept) begin
      next_lane <= lane + 2'd1;
      placed    <= 1'b1;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign high_now[l] = accept & (lane == 2'(l));
  end

  // ==========================================================================
  // High word now, low word next cycle
  // ==========================================================================

  logic [3:0] low_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_pending <= '0;
    end else begin
      low_pending <= high_now;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_stage
    logic        gclk_stage;
    logic [63:0] stage_low;

    tsi_clock_gate u_gate_stage (
      .clk     (clk),
      .enable  (high_now[l]),
      .scan_en (scan_en),
      .gclk    (gclk_stage)
    );

    always_ff @(posedge gclk_stage) begin
      stage_low <= tx_word[63:0];
    end

    // A block for a lane whose low word is still pending drops that word, which
    // frame order never does
    assign lane_valid[l] = high_now[l] | low_pending[l];
    assign lane_data[l]  = high_now[l] ? tx_word[127:64] : stage_low;
  end

endmodule
