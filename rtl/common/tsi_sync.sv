// ============================================================================
// tsi_sync.sv: per-bit flop synchronizer
// ============================================================================

module tsi_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] chain [STAGES];

  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int stage = 1; stage < STAGES; stage++) begin
      chain[stage] <= chain[stage-1];
    end
  end

  assign q = chain[STAGES-1];

endmodule
